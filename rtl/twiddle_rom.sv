// ============================================================================
// twiddle_rom.sv - transform twiddle factors
// ============================================================================
module twiddle_rom (
  input  logic [5:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [31:0] value;

  // round(16384 cos) and round(-16384 sin) of 2 pi index / 64, used indices only
  always_comb begin
    case (index)
      6'd0:    value = {16'sd16384, 16'sd0};
      6'd1:    value = {16'sd16305, -16'sd1606};
      6'd2:    value = {16'sd16069, -16'sd3196};
      6'd3:    value = {16'sd15679, -16'sd4756};
      6'd4:    value = {16'sd15137, -16'sd6270};
      6'd5:    value = {16'sd14449, -16'sd7723};
      6'd6:    value = {16'sd13623, -16'sd9102};
      6'd7:    value = {16'sd12665, -16'sd10394};
      6'd8:    value = {16'sd11585, -16'sd11585};
      6'd9:    value = {16'sd10394, -16'sd12665};
      6'd10:   value = {16'sd9102, -16'sd13623};
      6'd11:   value = {16'sd7723, -16'sd14449};
      6'd12:   value = {16'sd6270, -16'sd15137};
      6'd13:   value = {16'sd4756, -16'sd15679};
      6'd14:   value = {16'sd3196, -16'sd16069};
      6'd15:   value = {16'sd1606, -16'sd16305};
      6'd16:   value = {16'sd0, -16'sd16384};
      6'd18:   value = {-16'sd3196, -16'sd16069};
      6'd20:   value = {-16'sd6270, -16'sd15137};
      6'd21:   value = {-16'sd7723, -16'sd14449};
      6'd22:   value = {-16'sd9102, -16'sd13623};
      6'd24:   value = {-16'sd11585, -16'sd11585};
      6'd26:   value = {-16'sd13623, -16'sd9102};
      6'd27:   value = {-16'sd14449, -16'sd7723};
      6'd28:   value = {-16'sd15137, -16'sd6270};
      6'd30:   value = {-16'sd16069, -16'sd3196};
      6'd33:   value = {-16'sd16305, 16'sd1606};
      6'd36:   value = {-16'sd15137, 16'sd6270};
      6'd39:   value = {-16'sd12665, 16'sd10394};
      6'd42:   value = {-16'sd9102, 16'sd13623};
      6'd45:   value = {-16'sd4756, 16'sd15679};
      default: value = {16'sd16384, 16'sd0};
    endcase
  end

  assign cosine = value[31:16];
  assign sine   = value[15:0];

endmodule
