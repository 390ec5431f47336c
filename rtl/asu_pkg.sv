// Fowey-ASU shared definitions

package asu_pkg;

  // sizes
  localparam int LANES = 2;
  localparam int SLOTS = 64;
  localparam int TAGS = 32;
  localparam int COMPONENTS = 32;
  localparam int BOOTH_DIGITS = 13;

  // descriptor kinds in desc_data[127:126]
  localparam logic [1:0] KIND_PRIM = 2'b01;
  localparam logic [1:0] KIND_VERT = 2'b10;

  // Booth-encoded multiplier with its class and exponent
  typedef struct packed {
    logic                    sign;
    logic [7:0]              exponent;
    logic                    is_zero;
    logic                    is_inf;
    logic                    is_nan;
    logic [BOOTH_DIGITS-1:0] neg;
    logic [BOOTH_DIGITS-1:0] one;
    logic [BOOTH_DIGITS-1:0] two;
  } booth_operand_t;

  // one component's operands at the lane input
  typedef struct packed {
    logic [31:0]    a0;
    logic [31:0]    d1;
    logic [31:0]    d2;
    booth_operand_t u;
    booth_operand_t v;
  } lane_operands_t;

endpackage
