// ----------------------------------------------------------------------------
// undistort_program.sv    static schedule of one undistortion
// ----------------------------------------------------------------------------

module undistort_program (
  input  logic [7:0]  step,
  output logic [26:0] entry
);

  localparam int LAST_ISSUE = 148;

  // ==========================================================================
  // Field codes
  // ==========================================================================

  localparam logic [1:0] FMA  = 2'd0;
  localparam logic [1:0] FIX  = 2'd1;
  localparam logic [1:0] SEED = 2'd2;

  localparam logic [5:0] ZERO    = 6'd0;
  localparam logic [5:0] FORWARD = 6'd1;
  localparam logic [5:0] OUTPUT  = 6'd2;
  localparam logic [5:0] R0      = 6'd3;
  localparam logic [5:0] R1      = 6'd4;
  localparam logic [5:0] R2      = 6'd5;
  localparam logic [5:0] R3      = 6'd6;
  localparam logic [5:0] R4      = 6'd7;
  localparam logic [5:0] R5      = 6'd8;
  localparam logic [5:0] R6      = 6'd9;
  localparam logic [5:0] R7      = 6'd10;
  localparam logic [5:0] R8      = 6'd11;
  localparam logic [5:0] R9      = 6'd12;
  localparam logic [5:0] DX      = 6'd13;
  localparam logic [5:0] DY      = 6'd14;
  localparam logic [5:0] FX      = 6'd15;
  localparam logic [5:0] FY      = 6'd16;
  localparam logic [5:0] K3      = 6'd17;
  localparam logic [5:0] K3X6    = 6'd18;
  localparam logic [5:0] P1      = 6'd19;
  localparam logic [5:0] P2      = 6'd20;
  localparam logic [5:0] P1X2    = 6'd21;
  localparam logic [5:0] P2X2    = 6'd22;
  localparam logic [5:0] ONE     = 6'd23;
  localparam logic [5:0] TWO     = 6'd24;
  localparam logic [5:0] K1      = 6'd25;
  localparam logic [5:0] K1X2    = 6'd26;
  localparam logic [5:0] K2      = 6'd27;
  localparam logic [5:0] K2X4    = 6'd28;
  localparam logic [5:0] P1X4    = 6'd29;
  localparam logic [5:0] P2X4    = 6'd30;
  localparam logic [5:0] CX      = 6'd31;
  localparam logic [5:0] CY      = 6'd32;

  localparam logic [3:0] TO_XU   = 4'd10;
  localparam logic [3:0] TO_YU   = 4'd11;
  localparam logic [3:0] NOWHERE = 4'd15;

  // ==========================================================================
  // Table
  // ==========================================================================

  // entry: issue, operation, negate product, negate addend, sources a b c,
  // destination register
  always_comb begin
    case (step)
      8'd0   : entry = {1'b1, SEED, 1'b0, 1'b0, ZERO   , FY     , ZERO   , 4'd0   };
      8'd1   : entry = {1'b1, SEED, 1'b0, 1'b0, ZERO   , FX     , ZERO   , NOWHERE};
      8'd3   : entry = {1'b1, FMA , 1'b0, 1'b0, DY     , FORWARD, ZERO   , 4'd1   };
      8'd4   : entry = {1'b1, FMA , 1'b0, 1'b0, DX     , FORWARD, ZERO   , 4'd2   };
      8'd5   : entry = {1'b1, FMA , 1'b1, 1'b0, FX     , OUTPUT , ONE    , 4'd3   };
      8'd6   : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, FORWARD, ZERO   , NOWHERE};
      8'd7   : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , FORWARD, ONE    , NOWHERE};
      8'd8   : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , R1     , ZERO   , 4'd0   };
      8'd9   : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R2     , FORWARD, 4'd4   };
      8'd10  : entry = {1'b1, FMA , 1'b0, 1'b0, P1X2   , R1     , FORWARD, 4'd5   };
      8'd11  : entry = {1'b1, FMA , 1'b1, 1'b0, FY     , R0     , ONE    , 4'd6   };
      8'd12  : entry = {1'b1, FMA , 1'b0, 1'b0, K3X6   , FORWARD, K2X4   , NOWHERE};
      8'd13  : entry = {1'b1, FMA , 1'b0, 1'b0, K3     , OUTPUT , K2     , NOWHERE};
      8'd14  : entry = {1'b1, FMA , 1'b0, 1'b0, R3     , R3     , ZERO   , 4'd3   };
      8'd15  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R4     , K1X2   , 4'd7   };
      8'd16  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R4     , K1     , NOWHERE};
      8'd17  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R3     , R2     , 4'd5   };
      8'd18  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, P1X2   , NOWHERE};
      8'd19  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R4     , R5     , 4'd0   };
      8'd20  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R7     , P2X4   , 4'd7   };
      8'd21  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R7     , P1X4   , 4'd6   };
      8'd22  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , OUTPUT , R0     , 4'd3   };
      8'd23  : entry = {1'b1, FMA , 1'b0, 1'b0, R6     , R6     , ZERO   , 4'd5   };
      8'd24  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R6     , R1     , 4'd6   };
      8'd25  : entry = {1'b1, FMA , 1'b0, 1'b0, R5     , R3     , R5     , 4'd7   };
      8'd26  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R7     , R0     , 4'd5   };
      8'd27  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R6     , R0     , 4'd6   };
      8'd28  : entry = {1'b1, FMA , 1'b0, 1'b0, R3     , R3     , ZERO   , NOWHERE};
      8'd29  : entry = {1'b1, FMA , 1'b0, 1'b0, R6     , R5     , R6     , 4'd4   };
      8'd30  : entry = {1'b1, FMA , 1'b0, 1'b1, P2     , R4     , R7     , NOWHERE};
      8'd31  : entry = {1'b1, FMA , 1'b0, 1'b1, R5     , OUTPUT , FORWARD, 4'd8   };
      8'd32  : entry = {1'b1, FMA , 1'b0, 1'b1, P1     , R4     , FORWARD, NOWHERE};
      8'd33  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R0     , FORWARD, 4'd0   };
      8'd34  : entry = {1'b1, SEED, 1'b0, 1'b0, ZERO   , FORWARD, ZERO   , 4'd8   };
      8'd35  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R0     , FORWARD, NOWHERE};
      8'd36  : entry = {1'b1, FMA , 1'b0, 1'b0, R3     , FORWARD, ZERO   , NOWHERE};
      8'd37  : entry = {1'b1, FMA , 1'b1, 1'b0, R8     , FORWARD, TWO    , NOWHERE};
      8'd38  : entry = {1'b1, FMA , 1'b0, 1'b0, R3     , FORWARD, ZERO   , NOWHERE};
      8'd39  : entry = {1'b1, FMA , 1'b0, 1'b1, R5     , OUTPUT , FORWARD, NOWHERE};
      8'd40  : entry = {1'b1, FMA , 1'b0, 1'b0, R8     , FORWARD, ZERO   , 4'd0   };
      8'd41  : entry = {1'b1, FMA , 1'b0, 1'b1, R6     , R0     , FORWARD, NOWHERE};
      8'd43  : entry = {1'b1, FMA , 1'b1, 1'b0, OUTPUT , FORWARD, R1     , 4'd1   };
      8'd44  : entry = {1'b1, FMA , 1'b1, 1'b0, FORWARD, OUTPUT , R2     , 4'd2   };
      8'd46  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, FORWARD, ZERO   , NOWHERE};
      8'd47  : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , FORWARD, ONE    , NOWHERE};
      8'd48  : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , R1     , ZERO   , 4'd3   };
      8'd49  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R2     , FORWARD, 4'd5   };
      8'd50  : entry = {1'b1, FMA , 1'b0, 1'b0, P1X2   , R1     , FORWARD, 4'd6   };
      8'd52  : entry = {1'b1, FMA , 1'b0, 1'b0, K3X6   , FORWARD, K2X4   , NOWHERE};
      8'd53  : entry = {1'b1, FMA , 1'b0, 1'b0, K3     , OUTPUT , K2     , NOWHERE};
      8'd54  : entry = {1'b1, FMA , 1'b0, 1'b1, P2     , R5     , R7     , 4'd8   };
      8'd55  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , K1X2   , 4'd9   };
      8'd56  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , K1     , NOWHERE};
      8'd57  : entry = {1'b1, FMA , 1'b0, 1'b1, P1     , R5     , R4     , 4'd5   };
      8'd58  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, P1X2   , NOWHERE};
      8'd59  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , R6     , 4'd3   };
      8'd60  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R9     , P2X4   , NOWHERE};
      8'd61  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R9     , P1X4   , NOWHERE};
      8'd62  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , OUTPUT , R3     , 4'd6   };
      8'd63  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , FORWARD, OUTPUT , 4'd8   };
      8'd64  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, R3     , 4'd3   };
      8'd65  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, FORWARD, ZERO   , NOWHERE};
      8'd66  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R3     , R8     , 4'd5   };
      8'd67  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R3     , R5     , 4'd6   };
      8'd68  : entry = {1'b1, FMA , 1'b0, 1'b1, R8     , OUTPUT , FORWARD, NOWHERE};
      8'd69  : entry = {1'b1, FMA , 1'b0, 1'b0, R6     , FORWARD, ZERO   , NOWHERE};
      8'd70  : entry = {1'b1, FMA , 1'b0, 1'b0, R6     , FORWARD, ZERO   , NOWHERE};
      8'd71  : entry = {1'b1, FMA , 1'b1, 1'b0, FORWARD, R0     , TWO    , NOWHERE};
      8'd72  : entry = {1'b1, FMA , 1'b0, 1'b1, R8     , R6     , FORWARD, 4'd0   };
      8'd73  : entry = {1'b1, FMA , 1'b0, 1'b1, R3     , R5     , FORWARD, 4'd3   };
      8'd74  : entry = {1'b1, FMA , 1'b0, 1'b0, R0     , FORWARD, ZERO   , 4'd0   };
      8'd77  : entry = {1'b1, FMA , 1'b1, 1'b0, R0     , FORWARD, R1     , 4'd1   };
      8'd78  : entry = {1'b1, FMA , 1'b1, 1'b0, R3     , OUTPUT , R2     , 4'd2   };
      8'd80  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, FORWARD, ZERO   , NOWHERE};
      8'd81  : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , FORWARD, ONE    , NOWHERE};
      8'd82  : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , R1     , ZERO   , 4'd3   };
      8'd83  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R2     , FORWARD, 4'd5   };
      8'd84  : entry = {1'b1, FMA , 1'b0, 1'b0, P1X2   , R1     , FORWARD, 4'd6   };
      8'd86  : entry = {1'b1, FMA , 1'b0, 1'b0, K3X6   , FORWARD, K2X4   , NOWHERE};
      8'd87  : entry = {1'b1, FMA , 1'b0, 1'b0, K3     , OUTPUT , K2     , NOWHERE};
      8'd88  : entry = {1'b1, FMA , 1'b0, 1'b1, P2     , R5     , R7     , 4'd8   };
      8'd89  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , K1X2   , 4'd9   };
      8'd90  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , K1     , NOWHERE};
      8'd91  : entry = {1'b1, FMA , 1'b0, 1'b1, P1     , R5     , R4     , 4'd5   };
      8'd92  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, P1X2   , NOWHERE};
      8'd93  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , R6     , 4'd3   };
      8'd94  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R9     , P2X4   , NOWHERE};
      8'd95  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R9     , P1X4   , NOWHERE};
      8'd96  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , OUTPUT , R3     , 4'd6   };
      8'd97  : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , FORWARD, OUTPUT , 4'd8   };
      8'd98  : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, R3     , 4'd3   };
      8'd99  : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, FORWARD, ZERO   , NOWHERE};
      8'd100 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R3     , R8     , 4'd5   };
      8'd101 : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R3     , R5     , 4'd6   };
      8'd102 : entry = {1'b1, FMA , 1'b0, 1'b1, R8     , OUTPUT , FORWARD, NOWHERE};
      8'd103 : entry = {1'b1, FMA , 1'b0, 1'b0, R6     , FORWARD, ZERO   , NOWHERE};
      8'd104 : entry = {1'b1, FMA , 1'b0, 1'b0, R6     , FORWARD, ZERO   , NOWHERE};
      8'd105 : entry = {1'b1, FMA , 1'b1, 1'b0, FORWARD, R0     , TWO    , NOWHERE};
      8'd106 : entry = {1'b1, FMA , 1'b0, 1'b1, R8     , R6     , FORWARD, 4'd0   };
      8'd107 : entry = {1'b1, FMA , 1'b0, 1'b1, R3     , R5     , FORWARD, 4'd3   };
      8'd108 : entry = {1'b1, FMA , 1'b0, 1'b0, R0     , FORWARD, ZERO   , 4'd0   };
      8'd111 : entry = {1'b1, FMA , 1'b1, 1'b0, R0     , FORWARD, R1     , 4'd1   };
      8'd112 : entry = {1'b1, FMA , 1'b1, 1'b0, R3     , OUTPUT , R2     , 4'd2   };
      8'd114 : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, FORWARD, ZERO   , NOWHERE};
      8'd115 : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , FORWARD, ONE    , NOWHERE};
      8'd116 : entry = {1'b1, FMA , 1'b0, 1'b0, P2X2   , R1     , ZERO   , 4'd3   };
      8'd117 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R2     , FORWARD, 4'd5   };
      8'd118 : entry = {1'b1, FMA , 1'b0, 1'b0, P1X2   , R1     , FORWARD, 4'd6   };
      8'd119 : entry = {1'b1, FMA , 1'b0, 1'b0, FX     , R2     , CX     , 4'd7   };
      8'd120 : entry = {1'b1, FMA , 1'b0, 1'b0, K3X6   , FORWARD, K2X4   , NOWHERE};
      8'd121 : entry = {1'b1, FMA , 1'b0, 1'b0, K3     , OUTPUT , K2     , NOWHERE};
      8'd122 : entry = {1'b1, FMA , 1'b0, 1'b1, P2     , R5     , R7     , 4'd4   };
      8'd123 : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , K1X2   , 4'd8   };
      8'd124 : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , K1     , NOWHERE};
      8'd125 : entry = {1'b1, FMA , 1'b0, 1'b1, P1     , R5     , R4     , 4'd5   };
      8'd126 : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, P1X2   , NOWHERE};
      8'd127 : entry = {1'b1, FMA , 1'b0, 1'b0, FORWARD, R5     , R6     , 4'd3   };
      8'd128 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R8     , P2X4   , NOWHERE};
      8'd129 : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R8     , P1X4   , NOWHERE};
      8'd130 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , OUTPUT , R3     , 4'd2   };
      8'd131 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , FORWARD, OUTPUT , 4'd3   };
      8'd132 : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , FORWARD, R3     , 4'd4   };
      8'd133 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R3     , R4     , 4'd5   };
      8'd134 : entry = {1'b1, FMA , 1'b0, 1'b0, R1     , R3     , R5     , 4'd2   };
      8'd135 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , R2     , ZERO   , NOWHERE};
      8'd136 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , FORWARD, ZERO   , NOWHERE};
      8'd137 : entry = {1'b1, FMA , 1'b0, 1'b0, R2     , FORWARD, ZERO   , NOWHERE};
      8'd138 : entry = {1'b1, FMA , 1'b0, 1'b1, R3     , R4     , FORWARD, NOWHERE};
      8'd139 : entry = {1'b1, FMA , 1'b0, 1'b1, R3     , R2     , FORWARD, NOWHERE};
      8'd140 : entry = {1'b1, FMA , 1'b0, 1'b1, R4     , R5     , FORWARD, NOWHERE};
      8'd141 : entry = {1'b1, FMA , 1'b1, 1'b0, FORWARD, R0     , TWO    , NOWHERE};
      8'd142 : entry = {1'b1, FMA , 1'b0, 1'b0, FY     , FORWARD, ZERO   , 4'd0   };
      8'd143 : entry = {1'b1, FMA , 1'b0, 1'b0, FX     , FORWARD, ZERO   , NOWHERE};
      8'd144 : entry = {1'b1, FMA , 1'b0, 1'b0, R0     , FORWARD, ZERO   , NOWHERE};
      8'd145 : entry = {1'b1, FMA , 1'b0, 1'b0, FY     , R1     , CY     , NOWHERE};
      8'd147 : entry = {1'b1, FIX , 1'b1, 1'b0, OUTPUT , FORWARD, R7     , TO_XU  };
      8'd148 : entry = {1'b1, FIX , 1'b1, 1'b0, R0     , OUTPUT , FORWARD, TO_YU  };
      default : entry = {1'b0, FMA , 1'b0, 1'b0, ZERO   , ZERO   , ZERO   , NOWHERE};
    endcase
  end

endmodule
