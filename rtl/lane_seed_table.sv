// ----------------------------------------------------------------------------
// lane_seed_table.sv    reciprocal seed table
// ----------------------------------------------------------------------------

module lane_seed_table (
  input  logic [6:0] index,
  output logic [8:0] value
);

  // Entry i is 512 / (1 + (i + 0.5) / 128), rounded.
  always_comb begin
    case (index)
      7'd0  : value = 9'd510;
      7'd1  : value = 9'd506;
      7'd2  : value = 9'd502;
      7'd3  : value = 9'd498;
      7'd4  : value = 9'd495;
      7'd5  : value = 9'd491;
      7'd6  : value = 9'd487;
      7'd7  : value = 9'd484;
      7'd8  : value = 9'd480;
      7'd9  : value = 9'd477;
      7'd10 : value = 9'd473;
      7'd11 : value = 9'd470;
      7'd12 : value = 9'd466;
      7'd13 : value = 9'd463;
      7'd14 : value = 9'd460;
      7'd15 : value = 9'd457;
      7'd16 : value = 9'd454;
      7'd17 : value = 9'd450;
      7'd18 : value = 9'd447;
      7'd19 : value = 9'd444;
      7'd20 : value = 9'd441;
      7'd21 : value = 9'd438;
      7'd22 : value = 9'd435;
      7'd23 : value = 9'd433;
      7'd24 : value = 9'd430;
      7'd25 : value = 9'd427;
      7'd26 : value = 9'd424;
      7'd27 : value = 9'd421;
      7'd28 : value = 9'd419;
      7'd29 : value = 9'd416;
      7'd30 : value = 9'd413;
      7'd31 : value = 9'd411;
      7'd32 : value = 9'd408;
      7'd33 : value = 9'd406;
      7'd34 : value = 9'd403;
      7'd35 : value = 9'd401;
      7'd36 : value = 9'd398;
      7'd37 : value = 9'd396;
      7'd38 : value = 9'd394;
      7'd39 : value = 9'd391;
      7'd40 : value = 9'd389;
      7'd41 : value = 9'd387;
      7'd42 : value = 9'd384;
      7'd43 : value = 9'd382;
      7'd44 : value = 9'd380;
      7'd45 : value = 9'd378;
      7'd46 : value = 9'd376;
      7'd47 : value = 9'd373;
      7'd48 : value = 9'd371;
      7'd49 : value = 9'd369;
      7'd50 : value = 9'd367;
      7'd51 : value = 9'd365;
      7'd52 : value = 9'd363;
      7'd53 : value = 9'd361;
      7'd54 : value = 9'd359;
      7'd55 : value = 9'd357;
      7'd56 : value = 9'd355;
      7'd57 : value = 9'd353;
      7'd58 : value = 9'd351;
      7'd59 : value = 9'd350;
      7'd60 : value = 9'd348;
      7'd61 : value = 9'd346;
      7'd62 : value = 9'd344;
      7'd63 : value = 9'd342;
      7'd64 : value = 9'd340;
      7'd65 : value = 9'd339;
      7'd66 : value = 9'd337;
      7'd67 : value = 9'd335;
      7'd68 : value = 9'd334;
      7'd69 : value = 9'd332;
      7'd70 : value = 9'd330;
      7'd71 : value = 9'd329;
      7'd72 : value = 9'd327;
      7'd73 : value = 9'd325;
      7'd74 : value = 9'd324;
      7'd75 : value = 9'd322;
      7'd76 : value = 9'd320;
      7'd77 : value = 9'd319;
      7'd78 : value = 9'd317;
      7'd79 : value = 9'd316;
      7'd80 : value = 9'd314;
      7'd81 : value = 9'd313;
      7'd82 : value = 9'd311;
      7'd83 : value = 9'd310;
      7'd84 : value = 9'd308;
      7'd85 : value = 9'd307;
      7'd86 : value = 9'd306;
      7'd87 : value = 9'd304;
      7'd88 : value = 9'd303;
      7'd89 : value = 9'd301;
      7'd90 : value = 9'd300;
      7'd91 : value = 9'd299;
      7'd92 : value = 9'd297;
      7'd93 : value = 9'd296;
      7'd94 : value = 9'd295;
      7'd95 : value = 9'd293;
      7'd96 : value = 9'd292;
      7'd97 : value = 9'd291;
      7'd98 : value = 9'd289;
      7'd99 : value = 9'd288;
      7'd100: value = 9'd287;
      7'd101: value = 9'd286;
      7'd102: value = 9'd284;
      7'd103: value = 9'd283;
      7'd104: value = 9'd282;
      7'd105: value = 9'd281;
      7'd106: value = 9'd279;
      7'd107: value = 9'd278;
      7'd108: value = 9'd277;
      7'd109: value = 9'd276;
      7'd110: value = 9'd275;
      7'd111: value = 9'd274;
      7'd112: value = 9'd272;
      7'd113: value = 9'd271;
      7'd114: value = 9'd270;
      7'd115: value = 9'd269;
      7'd116: value = 9'd268;
      7'd117: value = 9'd267;
      7'd118: value = 9'd266;
      7'd119: value = 9'd265;
      7'd120: value = 9'd264;
      7'd121: value = 9'd263;
      7'd122: value = 9'd262;
      7'd123: value = 9'd261;
      7'd124: value = 9'd260;
      7'd125: value = 9'd259;
      7'd126: value = 9'd258;
      7'd127: value = 9'd257;
    endcase
  end

endmodule
