// Short-frame length in bytes (Kbch/8) by ModCod, zero where no short frame exists
module car_frame_size
  import holbaek_pkg::*;
(
  input  logic [MODCOD_BITS-1:0] modcod,
  output logic [10:0]            frame_bytes,
  output logic                   valid
);

  always_comb begin
    case (modcod)
      5'd1:    frame_bytes = 11'd384;
      5'd2:    frame_bytes = 11'd654;
      5'd3:    frame_bytes = 11'd789;
      5'd4:    frame_bytes = 11'd879;
      5'd5:    frame_bytes = 11'd1194;
      5'd6:    frame_bytes = 11'd1329;
      5'd7:    frame_bytes = 11'd1464;
      5'd8:    frame_bytes = 11'd1554;
      5'd9:    frame_bytes = 11'd1644;
      5'd10:   frame_bytes = 11'd1779;
      5'd12:   frame_bytes = 11'd1194;
      5'd13:   frame_bytes = 11'd1329;
      5'd14:   frame_bytes = 11'd1464;
      5'd15:   frame_bytes = 11'd1644;
      5'd16:   frame_bytes = 11'd1779;
      5'd18:   frame_bytes = 11'd1329;
      5'd19:   frame_bytes = 11'd1464;
      5'd20:   frame_bytes = 11'd1554;
      5'd21:   frame_bytes = 11'd1644;
      5'd22:   frame_bytes = 11'd1779;
      5'd24:   frame_bytes = 11'd1464;
      5'd25:   frame_bytes = 11'd1554;
      5'd26:   frame_bytes = 11'd1644;
      5'd27:   frame_bytes = 11'd1779;
      default: frame_bytes = 11'd0;
    endcase
  end

  assign valid = (frame_bytes != 11'd0);

endmodule
