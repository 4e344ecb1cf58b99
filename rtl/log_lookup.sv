// ----------------------------------------------------------------------------
// log_lookup.sv    natural log table in Q3.9
// ----------------------------------------------------------------------------

module log_lookup (
  input  logic [3:0]  exponent,
  input  logic [5:0]  mantissa,
  output logic [11:0] value
);

  logic [11:0] exponent_part;
  logic [8:0]  mantissa_part;

  // round(512 e ln 2)
  always_comb begin
    case (exponent)
      4'd0:    exponent_part = 12'd0;
      4'd1:    exponent_part = 12'd355;
      4'd2:    exponent_part = 12'd710;
      4'd3:    exponent_part = 12'd1065;
      4'd4:    exponent_part = 12'd1420;
      4'd5:    exponent_part = 12'd1774;
      4'd6:    exponent_part = 12'd2129;
      4'd7:    exponent_part = 12'd2484;
      4'd8:    exponent_part = 12'd2839;
      4'd9:    exponent_part = 12'd3194;
      default: exponent_part = 12'd0;
    endcase
  end

  // round(512 ln(1 + m / 64))
  always_comb begin
    case (mantissa)
      6'd0:  mantissa_part = 9'd0;
      6'd1:  mantissa_part = 9'd8;
      6'd2:  mantissa_part = 9'd16;
      6'd3:  mantissa_part = 9'd23;
      6'd4:  mantissa_part = 9'd31;
      6'd5:  mantissa_part = 9'd39;
      6'd6:  mantissa_part = 9'd46;
      6'd7:  mantissa_part = 9'd53;
      6'd8:  mantissa_part = 9'd60;
      6'd9:  mantissa_part = 9'd67;
      6'd10: mantissa_part = 9'd74;
      6'd11: mantissa_part = 9'd81;
      6'd12: mantissa_part = 9'd88;
      6'd13: mantissa_part = 9'd95;
      6'd14: mantissa_part = 9'd101;
      6'd15: mantissa_part = 9'd108;
      6'd16: mantissa_part = 9'd114;
      6'd17: mantissa_part = 9'd121;
      6'd18: mantissa_part = 9'd127;
      6'd19: mantissa_part = 9'd133;
      6'd20: mantissa_part = 9'd139;
      6'd21: mantissa_part = 9'd145;
      6'd22: mantissa_part = 9'd151;
      6'd23: mantissa_part = 9'd157;
      6'd24: mantissa_part = 9'd163;
      6'd25: mantissa_part = 9'd169;
      6'd26: mantissa_part = 9'd175;
      6'd27: mantissa_part = 9'd180;
      6'd28: mantissa_part = 9'd186;
      6'd29: mantissa_part = 9'd191;
      6'd30: mantissa_part = 9'd197;
      6'd31: mantissa_part = 9'd202;
      6'd32: mantissa_part = 9'd208;
      6'd33: mantissa_part = 9'd213;
      6'd34: mantissa_part = 9'd218;
      6'd35: mantissa_part = 9'd223;
      6'd36: mantissa_part = 9'd228;
      6'd37: mantissa_part = 9'd234;
      6'd38: mantissa_part = 9'd239;
      6'd39: mantissa_part = 9'd244;
      6'd40: mantissa_part = 9'd249;
      6'd41: mantissa_part = 9'd253;
      6'd42: mantissa_part = 9'd258;
      6'd43: mantissa_part = 9'd263;
      6'd44: mantissa_part = 9'd268;
      6'd45: mantissa_part = 9'd273;
      6'd46: mantissa_part = 9'd277;
      6'd47: mantissa_part = 9'd282;
      6'd48: mantissa_part = 9'd287;
      6'd49: mantissa_part = 9'd291;
      6'd50: mantissa_part = 9'd296;
      6'd51: mantissa_part = 9'd300;
      6'd52: mantissa_part = 9'd304;
      6'd53: mantissa_part = 9'd309;
      6'd54: mantissa_part = 9'd313;
      6'd55: mantissa_part = 9'd318;
      6'd56: mantissa_part = 9'd322;
      6'd57: mantissa_part = 9'd326;
      6'd58: mantissa_part = 9'd330;
      6'd59: mantissa_part = 9'd334;
      6'd60: mantissa_part = 9'd339;
      6'd61: mantissa_part = 9'd343;
      6'd62: mantissa_part = 9'd347;
      default: mantissa_part = 9'd351;
    endcase
  end

  assign value = exponent_part + {3'd0, mantissa_part};

endmodule
