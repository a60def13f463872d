// Write buffer: one word per data macro. An updated word waits here until its
// macro has a free cycle, and stays afterwards as a bypass source until the next
// update to that macro replaces it. The replaced word is kept for one more cycle
// in a single displaced register, which is enough because only one word arrives
// per cycle. Fills and victim reads clear every copy of their {way, set}.
module bank_write_buffer (
  input  logic             clk,
  input  logic             rst_n,

  // Word from the output stage
  input  logic             load,
  input  logic [2:0]       load_macro,
  input  logic [7:0]       load_address,
  input  logic [63:0]      load_word,
  input  logic [1:0]       load_uncorrectable,

  // Drain into the macros
  input  logic [7:0]       macro_busy,
  output logic [7:0]       pending,
  output logic [7:0]       drain,
  output logic [7:0][7:0]  address,
  output logic [7:0][63:0] word,

  // Line leaving the way
  input  logic             fill_clear,
  input  logic [7:0]       fill_address,
  input  logic             victim_clear,
  input  logic [7:0]       victim_address,

  // Newest copy for the modify stage
  input  logic [2:0]       find_macro,
  input  logic [7:0]       find_address,
  output logic             found,
  output logic [63:0]      found_word,
  output logic [1:0]       found_uncorrectable,

  // Newest copy of each word of a victim line
  output logic [7:0]       line_found,
  output logic [7:0][63:0] line_word
);

  logic [7:0]       held;
  logic [7:0][1:0]  uncorrectable;
  logic [7:0]       held_cleared;
  logic             displaced;
  logic [2:0]       displaced_macro;
  logic [7:0]       displaced_address;
  logic [63:0]      displaced_word;
  logic [1:0]       displaced_uncorrectable;
  logic             held_match;
  logic             displaced_match;

  assign drain = pending & ~macro_busy;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      held_cleared[m] = (fill_clear && address[m] == fill_address) || (victim_clear && address[m] == victim_address);
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
      held <= 8'd0;
      displaced <= 1'b0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (load && load_macro == 3'(m)) begin
          pending[m] <= 1'b1;
          held[m] <= 1'b1;
        end else if (held_cleared[m]) begin
          pending[m] <= 1'b0;
          held[m] <= 1'b0;
        end else if (drain[m]) begin
          pending[m] <= 1'b0;
        end
      end
      displaced <= load && held[load_macro] && !held_cleared[load_macro];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (load && load_macro == 3'(m)) begin
        address[m] <= load_address;
        word[m] <= load_word;
        uncorrectable[m] <= load_uncorrectable;
      end
    end
    if (load) begin
      displaced_macro <= load_macro;
      displaced_address <= address[load_macro];
      displaced_word <= word[load_macro];
      displaced_uncorrectable <= uncorrectable[load_macro];
    end
  end

  // Modify-stage lookup: the buffered word ranks above the displaced one
  assign held_match = held[find_macro] && address[find_macro] == find_address;
  assign displaced_match = displaced && displaced_macro == find_macro && displaced_address == find_address;
  assign found = held_match || displaced_match;
  assign found_word = held_match ? word[find_macro] : displaced_word;
  assign found_uncorrectable = held_match ? uncorrectable[find_macro] : displaced_uncorrectable;

  // Victim lookup over all eight macros
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (held[m] && address[m] == victim_address) begin
        line_found[m] = 1'b1;
        line_word[m] = word[m];
      end else begin
        line_found[m] = displaced && displaced_macro == 3'(m) && displaced_address == victim_address;
        line_word[m] = displaced_word;
      end
    end
  end

endmodule
