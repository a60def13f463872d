# At 1 GHz the top's repairs may take SLVT logic cells, within the specification's 32% of
# cells. The merge's round robin, which the banks' responses enter in their cycle of
# arrival, missed setup by 91 ps at placement with LVT alone. Flops, latches and clock
# gates stay LVT or RVT, so that every register keeps the hold and scan behaviour of the
# 800 MHz top.
unset_dont_use [get_lib_cells *_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL ASYNC*_SL}]
