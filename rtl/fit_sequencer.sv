// ----------------------------------------------------------------------------
// fit_sequencer.sv    lane program for the centroid solve
// ----------------------------------------------------------------------------

module fit_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        gauss,
  input  logic [9:0]  centre_x,
  input  logic [9:0]  centre_y,
  input  logic [29:0] sw,
  input  logic [39:0] swx,
  input  logic [39:0] swy,

  output logic [4:0]  sum_index,
  input  logic [35:0] sum_value,

  output logic        sums_read,
  output logic        done,
  output logic        failed,
  output logic [31:0] xc,
  output logic [31:0] yc
);

  import centroider_pkg::*;

  localparam int REGISTERS      = 17;
  localparam int INTENSITY_LAST = 19;
  localparam int GAUSS_FIRST    = 20;
  localparam int LAST_SUM       = 33;
  localparam int GAUSS_LAST     = 146;

  // ==========================================================================
  // Step table
  // ==========================================================================

  // Operand codes below REGISTERS name a register. A distance of three steps
  // to the producer uses the lane's forward path and four uses its result
  // register, so the table is only valid for a lane latency of four.
  localparam logic [4:0] S_ZERO    = 5'd28;
  localparam logic [4:0] S_ONE     = 5'd29;
  localparam logic [4:0] S_RESULT  = 5'd30;
  localparam logic [4:0] S_INTSIGN = 5'd31;

  localparam logic [3:0] C_REG      = 4'd0;
  localparam logic [3:0] C_ZERO     = 4'd1;
  localparam logic [3:0] C_ONE      = 4'd2;
  localparam logic [3:0] C_RESULT   = 4'd3;
  localparam logic [3:0] C_SUM      = 4'd4;
  localparam logic [3:0] C_SW       = 4'd5;
  localparam logic [3:0] C_SWX      = 4'd6;
  localparam logic [3:0] C_SWY      = 4'd7;
  localparam logic [3:0] C_XR       = 4'd8;
  localparam logic [3:0] C_YR       = 4'd9;
  localparam logic [3:0] C_HALF_LSB = 4'd10;

  localparam logic [1:0] TO_XC = 2'd1;
  localparam logic [1:0] TO_YC = 2'd2;
  localparam logic [1:0] CHECK_POSITIVE = 2'd1;
  localparam logic [1:0] CHECK_NEGATIVE = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic       neg_product;
    logic       neg_addend;
    logic [4:0] a;
    logic       a_forward;
    logic [4:0] b;
    logic       b_forward;
    logic       b_halve;
    logic [3:0] c_kind;
    logic [4:0] c;
    logic       c_forward;
    logic       write;
    logic [4:0] dst;
    logic [1:0] fix_to;
    logic [1:0] check;
  } step_t;

  localparam step_t IDLE_STEP = '0;

  function automatic step_t table_step(input logic [7:0] pc);
    step_t step;
    case (pc)
      8'd0:   step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd28, 1'b0, 5'd28, 1'b0, 1'b0, 4'd5 , 5'd0 , 1'b0, 1'b1, 5'd0 , 2'd0, 2'd0};
      8'd1:   step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd28, 1'b0, 5'd28, 1'b0, 1'b0, 4'd6 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd2:   step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd28, 1'b0, 5'd28, 1'b0, 1'b0, 4'd7 , 5'd0 , 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd3:   step = '{1'b1, 2'd2, 1'b0, 1'b0, 5'd28, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd3 , 2'd0, 2'd0};
      8'd4:   step = IDLE_STEP;
      8'd5:   step = IDLE_STEP;
      8'd6:   step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd4 , 2'd0, 2'd0};
      8'd7:   step = IDLE_STEP;
      8'd8:   step = IDLE_STEP;
      8'd9:   step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd3 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd3 , 1'b0, 1'b1, 5'd5 , 2'd0, 2'd0};
      8'd10:  step = IDLE_STEP;
      8'd11:  step = IDLE_STEP;
      8'd12:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd3 , 2'd0, 2'd0};
      8'd13:  step = IDLE_STEP;
      8'd14:  step = IDLE_STEP;
      8'd15:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd5 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd5 , 1'b0, 1'b1, 5'd0 , 2'd0, 2'd0};
      8'd16:  step = IDLE_STEP;
      8'd17:  step = IDLE_STEP;
      8'd18:  step = '{1'b1, 2'd1, 1'b0, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd10, 5'd0 , 1'b0, 1'b0, 5'd0 , 2'd1, 2'd0};
      8'd19:  step = '{1'b1, 2'd1, 1'b0, 1'b0, 5'd2 , 1'b0, 5'd30, 1'b0, 1'b0, 4'd10, 5'd0 , 1'b0, 1'b0, 5'd0 , 2'd2, 2'd0};
      8'd20:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd0 , 1'b0, 1'b1, 5'd0 , 2'd0, 2'd0};
      8'd21:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd13, 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd22:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd14, 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd23:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd5 , 1'b0, 1'b1, 5'd3 , 2'd0, 2'd0};
      8'd24:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd15, 1'b0, 1'b1, 5'd4 , 2'd0, 2'd0};
      8'd25:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd3 , 1'b0, 1'b1, 5'd5 , 2'd0, 2'd0};
      8'd26:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd17, 1'b0, 1'b1, 5'd6 , 2'd0, 2'd0};
      8'd27:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd6 , 1'b0, 1'b1, 5'd7 , 2'd0, 2'd0};
      8'd28:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd4 , 1'b0, 1'b1, 5'd8 , 2'd0, 2'd0};
      8'd29:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd16, 1'b0, 1'b1, 5'd9 , 2'd0, 2'd0};
      8'd30:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd19, 1'b0, 1'b1, 5'd10, 2'd0, 2'd0};
      8'd31:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd2 , 1'b0, 1'b1, 5'd11, 2'd0, 2'd0};
      8'd32:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd8 , 1'b0, 1'b1, 5'd12, 2'd0, 2'd0};
      8'd33:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd31, 1'b0, 5'd29, 1'b0, 1'b0, 4'd4 , 5'd10, 1'b0, 1'b1, 5'd13, 2'd0, 2'd0};
      8'd34:  step = '{1'b1, 2'd2, 1'b0, 1'b0, 5'd28, 1'b0, 5'd0 , 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd14, 2'd0, 2'd0};
      8'd35:  step = IDLE_STEP;
      8'd36:  step = IDLE_STEP;
      8'd37:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd15, 2'd0, 2'd0};
      8'd38:  step = IDLE_STEP;
      8'd39:  step = IDLE_STEP;
      8'd40:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd14, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd14, 1'b0, 1'b1, 5'd16, 2'd0, 2'd0};
      8'd41:  step = IDLE_STEP;
      8'd42:  step = IDLE_STEP;
      8'd43:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd14, 2'd0, 2'd0};
      8'd44:  step = IDLE_STEP;
      8'd45:  step = IDLE_STEP;
      8'd46:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd16, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd16, 1'b0, 1'b1, 5'd0 , 2'd0, 2'd0};
      8'd47:  step = IDLE_STEP;
      8'd48:  step = IDLE_STEP;
      8'd49:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd14, 2'd0, 2'd0};
      8'd50:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd2 , 1'b0, 5'd30, 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd15, 2'd0, 2'd0};
      8'd51:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd6 , 1'b0, 5'd0 , 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd16, 2'd0, 2'd0};
      8'd52:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b1, 5'd7 , 1'b0, 1'b0, 4'd0 , 5'd8 , 1'b0, 1'b1, 5'd0 , 2'd0, 2'd0};
      8'd53:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b1, 5'd7 , 1'b0, 1'b0, 4'd0 , 5'd9 , 1'b0, 1'b1, 5'd8 , 2'd0, 2'd0};
      8'd54:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b1, 5'd7 , 1'b0, 1'b0, 4'd0 , 5'd10, 1'b0, 1'b1, 5'd9 , 2'd0, 2'd0};
      8'd55:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd14, 1'b0, 5'd2 , 1'b0, 1'b0, 4'd0 , 5'd4 , 1'b0, 1'b1, 5'd7 , 2'd0, 2'd0};
      8'd56:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd14, 1'b0, 5'd6 , 1'b0, 1'b0, 4'd0 , 5'd11, 1'b0, 1'b1, 5'd4 , 2'd0, 2'd0};
      8'd57:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd15, 1'b0, 5'd2 , 1'b0, 1'b0, 4'd0 , 5'd5 , 1'b0, 1'b1, 5'd10, 2'd0, 2'd0};
      8'd58:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd15, 1'b0, 5'd6 , 1'b0, 1'b0, 4'd0 , 5'd12, 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd59:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd16, 1'b0, 5'd6 , 1'b0, 1'b0, 4'd0 , 5'd13, 1'b0, 1'b1, 5'd5 , 2'd0, 2'd0};
      8'd60:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd14, 1'b0, 5'd1 , 1'b0, 1'b0, 4'd0 , 5'd3 , 1'b0, 1'b1, 5'd6 , 2'd0, 2'd1};
      8'd61:  step = IDLE_STEP;
      8'd62:  step = IDLE_STEP;
      8'd63:  step = '{1'b1, 2'd2, 1'b0, 1'b0, 5'd28, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd64:  step = IDLE_STEP;
      8'd65:  step = IDLE_STEP;
      8'd66:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd6 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd3 , 2'd0, 2'd0};
      8'd67:  step = IDLE_STEP;
      8'd68:  step = IDLE_STEP;
      8'd69:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd1 , 1'b0, 1'b1, 5'd11, 2'd0, 2'd0};
      8'd70:  step = IDLE_STEP;
      8'd71:  step = IDLE_STEP;
      8'd72:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd6 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd73:  step = IDLE_STEP;
      8'd74:  step = IDLE_STEP;
      8'd75:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd11, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd11, 1'b0, 1'b1, 5'd3 , 2'd0, 2'd0};
      8'd76:  step = IDLE_STEP;
      8'd77:  step = IDLE_STEP;
      8'd78:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd7 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd79:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd4 , 1'b0, 5'd30, 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd6 , 2'd0, 2'd0};
      8'd80:  step = IDLE_STEP;
      8'd81:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b1, 5'd4 , 1'b0, 1'b0, 4'd0 , 5'd2 , 1'b0, 1'b1, 5'd11, 2'd0, 2'd0};
      8'd82:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b1, 5'd4 , 1'b0, 1'b0, 4'd0 , 5'd5 , 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd83:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b0, 1'b0, 4'd0 , 5'd8 , 1'b0, 1'b1, 5'd5 , 2'd0, 2'd0};
      8'd84:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd6 , 1'b0, 5'd0 , 1'b0, 1'b0, 4'd0 , 5'd9 , 1'b0, 1'b1, 5'd8 , 2'd0, 2'd0};
      8'd85:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd1 , 1'b0, 5'd7 , 1'b0, 1'b0, 4'd0 , 5'd10, 1'b0, 1'b1, 5'd6 , 2'd0, 2'd1};
      8'd86:  step = IDLE_STEP;
      8'd87:  step = IDLE_STEP;
      8'd88:  step = '{1'b1, 2'd2, 1'b0, 1'b0, 5'd28, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd89:  step = IDLE_STEP;
      8'd90:  step = IDLE_STEP;
      8'd91:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd6 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd9 , 2'd0, 2'd0};
      8'd92:  step = IDLE_STEP;
      8'd93:  step = IDLE_STEP;
      8'd94:  step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd1 , 1'b0, 1'b1, 5'd10, 2'd0, 2'd0};
      8'd95:  step = IDLE_STEP;
      8'd96:  step = IDLE_STEP;
      8'd97:  step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd6 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd98:  step = IDLE_STEP;
      8'd99:  step = IDLE_STEP;
      8'd100: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd10, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd10, 1'b0, 1'b1, 5'd6 , 2'd0, 2'd0};
      8'd101: step = IDLE_STEP;
      8'd102: step = IDLE_STEP;
      8'd103: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd11, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd104: step = IDLE_STEP;
      8'd105: step = IDLE_STEP;
      8'd106: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd0 , 1'b1, 5'd5 , 1'b0, 1'b0, 4'd0 , 5'd8 , 1'b0, 1'b1, 5'd9 , 2'd0, 2'd0};
      8'd107: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd30, 1'b0, 5'd11, 1'b0, 1'b0, 4'd0 , 5'd2 , 1'b0, 1'b1, 5'd8 , 2'd0, 2'd1};
      8'd108: step = IDLE_STEP;
      8'd109: step = IDLE_STEP;
      8'd110: step = '{1'b1, 2'd2, 1'b0, 1'b0, 5'd28, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd111: step = IDLE_STEP;
      8'd112: step = IDLE_STEP;
      8'd113: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd8 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd114: step = IDLE_STEP;
      8'd115: step = IDLE_STEP;
      8'd116: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd1 , 1'b0, 1'b1, 5'd10, 2'd0, 2'd0};
      8'd117: step = IDLE_STEP;
      8'd118: step = IDLE_STEP;
      8'd119: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd8 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd120: step = IDLE_STEP;
      8'd121: step = IDLE_STEP;
      8'd122: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd10, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd10, 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd123: step = IDLE_STEP;
      8'd124: step = IDLE_STEP;
      8'd125: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd9 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd2};
      8'd126: step = IDLE_STEP;
      8'd127: step = IDLE_STEP;
      8'd128: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd11, 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd5 , 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd129: step = '{1'b1, 2'd2, 1'b0, 1'b0, 5'd28, 1'b0, 5'd30, 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd5 , 2'd0, 2'd0};
      8'd130: step = IDLE_STEP;
      8'd131: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd0 , 1'b1, 5'd6 , 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd8 , 2'd0, 2'd0};
      8'd132: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd133: step = IDLE_STEP;
      8'd134: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd7 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd0 , 1'b0, 1'b1, 5'd6 , 2'd0, 2'd0};
      8'd135: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd5 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd5 , 1'b0, 1'b1, 5'd0 , 2'd0, 2'd0};
      8'd136: step = IDLE_STEP;
      8'd137: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd4 , 1'b0, 5'd1 , 1'b0, 1'b0, 4'd0 , 5'd0 , 1'b1, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd138: step = '{1'b1, 2'd0, 1'b1, 1'b0, 5'd1 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd2 , 5'd0 , 1'b0, 1'b1, 5'd4 , 2'd0, 2'd0};
      8'd139: step = IDLE_STEP;
      8'd140: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd0 , 1'b1, 5'd3 , 1'b0, 1'b0, 4'd1 , 5'd0 , 1'b0, 1'b1, 5'd1 , 2'd0, 2'd0};
      8'd141: step = '{1'b1, 2'd0, 1'b0, 1'b0, 5'd0 , 1'b0, 5'd0 , 1'b1, 1'b0, 4'd0 , 5'd0 , 1'b0, 1'b1, 5'd2 , 2'd0, 2'd0};
      8'd142: step = IDLE_STEP;
      8'd143: step = IDLE_STEP;
      8'd144: step = IDLE_STEP;
      8'd145: step = '{1'b1, 2'd1, 1'b1, 1'b0, 5'd1 , 1'b0, 5'd30, 1'b0, 1'b1, 4'd8 , 5'd0 , 1'b0, 1'b0, 5'd0 , 2'd1, 2'd0};
      8'd146: step = '{1'b1, 2'd1, 1'b1, 1'b0, 5'd8 , 1'b0, 5'd2 , 1'b0, 1'b1, 4'd9 , 5'd0 , 1'b0, 1'b0, 5'd0 , 2'd2, 2'd0};
      default: step = IDLE_STEP;
    endcase
    return step;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0] pc;
  logic [7:0] last_pc;
  logic       running;
  logic       in_gauss;
  logic [2:0] drain;
  step_t      step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc       <= '0;
      last_pc  <= '0;
      running  <= 1'b0;
      in_gauss <= 1'b0;
      drain    <= '0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pc       <= gauss ? 8'(GAUSS_FIRST) : 8'd0;
        last_pc  <= gauss ? 8'(GAUSS_LAST) : 8'(INTENSITY_LAST);
        in_gauss <= gauss;
        running  <= 1'b1;
      end else if (running) begin
        if (pc != last_pc) begin
          pc <= pc + 1'b1;
        end else begin
          running <= 1'b0;
          drain   <= 3'd6;
        end
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
        if (drain == 3'd1) begin
          if (in_gauss && failed) begin
            pc       <= 8'd0;
            last_pc  <= 8'(INTENSITY_LAST);
            in_gauss <= 1'b0;
            running  <= 1'b1;
          end else begin
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE_STEP;
    end else if (running) begin
      step <= table_step(pc);
    end else begin
      step <= IDLE_STEP;
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  localparam logic [42:0] LANE_ZERO  = '0;
  localparam logic [42:0] LANE_ONE   = {1'b0, 10'd0, 32'h8000_0000};
  // -2^36, added to a negative local sum read as an unsigned 36-bit number
  localparam logic [42:0] LANE_WRAP  = {1'b1, 10'd36, 32'h8000_0000};

  logic [REGISTERS-1:0][42:0] regs;
  logic [42:0] out_result;
  logic        out_valid;
  logic [42:0] in_a;
  logic [42:0] in_b;
  logic [54:0] in_c;

  function automatic logic [42:0] operand(input logic [4:0] code, input logic [REGISTERS-1:0][42:0] file,
                                          input logic [42:0] result, input logic sum_negative);
    case (code)
      S_ZERO:    return LANE_ZERO;
      S_ONE:     return LANE_ONE;
      S_RESULT:  return result;
      S_INTSIGN: return sum_negative ? LANE_WRAP : LANE_ZERO;
      default:   return file[code];
    endcase
  endfunction

  logic [42:0] b_value;

  // The last local sum is read in this cycle, so the re-reference can take the next word
  assign sums_read = running && in_gauss && (pc == 8'(LAST_SUM + 1));

  assign sum_index = step.c;
  assign in_a      = operand(step.a, regs, out_result, sum_value[35]);
  assign b_value   = operand(step.b, regs, out_result, sum_value[35]);
  assign in_b      = step.b_halve ? {b_value[42], b_value[41:32] - 10'd1, b_value[31:0]} : b_value;

  always_comb begin
    case (step.c_kind)
      C_REG:      in_c = {regs[step.c], 12'b0};
      C_ZERO:     in_c = '0;
      C_ONE:      in_c = {1'b0, 10'd0, 44'h800_0000_0000};
      C_RESULT:   in_c = {out_result, 12'b0};
      C_SUM:      in_c = {1'b0, 10'd43, 8'b0, sum_value};
      C_SW:       in_c = {1'b0, 10'd43, 14'b0, sw};
      C_SWX:      in_c = {1'b0, 10'd43, 4'b0, swx};
      C_SWY:      in_c = {1'b0, 10'd43, 4'b0, swy};
      C_XR:       in_c = {1'b0, 10'd11, 2'b0, centre_x, 32'b0};
      C_YR:       in_c = {1'b0, 10'd11, 2'b0, centre_y, 32'b0};
      C_HALF_LSB: in_c = {1'b0, 10'd26, 44'd1};
      default:    in_c = '0;
    endcase
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  arith_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (step.valid),
    .in_op          (step.op),
    .in_neg_product (step.neg_product),
    .in_neg_addend  (step.neg_addend),
    .in_a           (in_a),
    .in_b           (in_b),
    .in_c           (in_c),
    .in_forward_a   (step.a_forward),
    .in_forward_b   (step.b_forward),
    .in_forward_c   (step.c_forward),
    .out_valid      (out_valid),
    .out_result     (out_result)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  // Destination of each step in flight, aligned with the lane's result
  logic [3:0]       tag_write;
  logic [3:0][4:0]  tag_dst;
  logic [3:0][1:0]  tag_fix_to;
  logic [3:0][1:0]  tag_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write  <= '0;
      tag_dst    <= '0;
      tag_fix_to <= '0;
      tag_check  <= '0;
    end else begin
      tag_write  <= {tag_write[2:0], step.valid && step.write};
      tag_dst    <= {tag_dst[2:0], step.dst};
      tag_fix_to <= {tag_fix_to[2:0], step.valid ? step.fix_to : 2'd0};
      tag_check  <= {tag_check[2:0], step.valid ? step.check : 2'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs <= '0;
    end else if (tag_write[3]) begin
      regs[tag_dst[3]] <= out_result;
    end
  end

  logic result_zero;
  logic result_negative;

  assign result_zero     = (out_result[31:0] == '0);
  assign result_negative = out_result[42] && !result_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      xc     <= '0;
      yc     <= '0;
    end else begin
      if (start) begin
        failed <= 1'b0;
      end else if (tag_check[3] == CHECK_POSITIVE && (result_zero || result_negative)) begin
        failed <= 1'b1;
      end else if (tag_check[3] == CHECK_NEGATIVE && !result_negative) begin
        failed <= 1'b1;
      end
      if (tag_fix_to[3] == TO_XC) begin
        xc <= out_result[31:0];
      end
      if (tag_fix_to[3] == TO_YC) begin
        yc <= out_result[31:0];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!tag_write[3] || out_valid);
    end
  end

endmodule
