package skate_spa_pkg;

  // queue entry kinds
  localparam logic [1:0] KIND_SEGMENT = 2'b00;
  localparam logic [1:0] KIND_LINE_END = 2'b01;
  localparam logic [1:0] KIND_PART = 2'b10;
  localparam logic [1:0] KIND_FIELD_END = 2'b11;

  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] y;
    logic [11:0] xs;
    logic [11:0] xe;
    logic [9:0]  pad;
    logic        cont;
    logic [23:0] volume;
    logic [31:0] moment_east;
  } segment_t;

  localparam int LABELS = 512;
  localparam logic [8:0] OVERFLOW_LABEL = 9'd511;

endpackage
