// Bank request formats and the entry and tag code
package bank_pkg;

  // Request as it arrives on req_data
  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  id;
    logic [19:0] tag;
    logic [5:0]  set;
    logic [3:0]  index;
    logic [21:0] update;
  } request_t;

  // Request held in a miss entry's chain, without the entry's line
  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  id;
    logic [3:0]  index;
    logic [21:0] update;
  } chained_t;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;

  // Where a request in the pipeline came from
  localparam logic [1:0] FROM_INPUT = 2'd0;
  localparam logic [1:0] FROM_RETRY = 2'd1;
  localparam logic [1:0] FROM_CHAIN = 2'd2;

  // Response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // Hsiao (32,26) parity-check rows. Data bit i has column {ROW[5][i], ..., ROW[0][i]}:
  // bits 0 to 19 take the 20 columns of weight three, bits 20 to 25 the six of weight
  // five, and check bit j the unit column. Every odd syndrome is therefore a single
  // error, and every even non-zero syndrome a double error.
  localparam logic [5:0][25:0] CHECK_ROW = {
    26'b11111011101101001101001000,
    26'b11110111011010101010100100,
    26'b11101110110110010110010010,
    26'b11011101110001110001110001,
    26'b10111100001111110000001111,
    26'b01111100000000001111111111
  };

endpackage
