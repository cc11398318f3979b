// ============================================================================
// twiddle_rom.sv - transform twiddle factors
// ============================================================================
module twiddle_rom (
  input  logic [5:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] difference,
  output logic signed [15:0] total
);

  logic [47:0] value;

  // c = round(16384 cos) and s = round(-16384 sin) of 2 pi index / 64, held
  // as c, s - c and c + s for the three products; used indices only
  always_comb begin
    case (index)
      6'd0:    value = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd1:    value = {16'sd16305, -16'sd17911, 16'sd14699};
      6'd2:    value = {16'sd16069, -16'sd19265, 16'sd12873};
      6'd3:    value = {16'sd15679, -16'sd20435, 16'sd10923};
      6'd4:    value = {16'sd15137, -16'sd21407, 16'sd8867};
      6'd5:    value = {16'sd14449, -16'sd22172, 16'sd6726};
      6'd6:    value = {16'sd13623, -16'sd22725, 16'sd4521};
      6'd7:    value = {16'sd12665, -16'sd23059, 16'sd2271};
      6'd8:    value = {16'sd11585, -16'sd23170, 16'sd0};
      6'd9:    value = {16'sd10394, -16'sd23059, -16'sd2271};
      6'd10:   value = {16'sd9102, -16'sd22725, -16'sd4521};
      6'd11:   value = {16'sd7723, -16'sd22172, -16'sd6726};
      6'd12:   value = {16'sd6270, -16'sd21407, -16'sd8867};
      6'd13:   value = {16'sd4756, -16'sd20435, -16'sd10923};
      6'd14:   value = {16'sd3196, -16'sd19265, -16'sd12873};
      6'd15:   value = {16'sd1606, -16'sd17911, -16'sd14699};
      6'd16:   value = {16'sd0, -16'sd16384, -16'sd16384};
      6'd18:   value = {-16'sd3196, -16'sd12873, -16'sd19265};
      6'd20:   value = {-16'sd6270, -16'sd8867, -16'sd21407};
      6'd21:   value = {-16'sd7723, -16'sd6726, -16'sd22172};
      6'd22:   value = {-16'sd9102, -16'sd4521, -16'sd22725};
      6'd24:   value = {-16'sd11585, 16'sd0, -16'sd23170};
      6'd26:   value = {-16'sd13623, 16'sd4521, -16'sd22725};
      6'd27:   value = {-16'sd14449, 16'sd6726, -16'sd22172};
      6'd28:   value = {-16'sd15137, 16'sd8867, -16'sd21407};
      6'd30:   value = {-16'sd16069, 16'sd12873, -16'sd19265};
      6'd33:   value = {-16'sd16305, 16'sd17911, -16'sd14699};
      6'd36:   value = {-16'sd15137, 16'sd21407, -16'sd8867};
      6'd39:   value = {-16'sd12665, 16'sd23059, -16'sd2271};
      6'd42:   value = {-16'sd9102, 16'sd22725, 16'sd4521};
      6'd45:   value = {-16'sd4756, 16'sd20435, 16'sd10923};
      default: value = {16'sd16384, -16'sd16384, 16'sd16384};
    endcase
  end

  assign cosine     = value[47:32];
  assign difference = value[31:16];
  assign total      = value[15:0];

endmodule
