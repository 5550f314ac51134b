// Coder lane group fields

module coder_lane_fields (
  input  logic [3:0][17:0] magnitude,
  input  logic [3:0]       negative,
  input  logic [3:0]       nonzero,
  input  logic [4:0]       count,
  input  logic [4:0]       previous_count,
  output logic [26:0]      field_first,
  output logic [2:0][18:0] field_rest,
  output logic [3:0][4:0]  length
);

  logic [5:0]       delta;
  logic [5:0]       doubled;
  logic [5:0]       zigzag;
  logic [7:0]       code;
  logic [3:0]       code_length;
  logic [18:0]      sign_position;
  logic [3:0][18:0] coefficient;

  // Map the count delta to its zigzag value
  assign delta = {1'b0, count} - {1'b0, previous_count};
  assign doubled = {delta[4:0], 1'b0};
  assign zigzag = delta[5] ? ~doubled : doubled;

  // Build the delta code, first bit sent in bit 0
  always_comb begin
    if (zigzag == 6'd0) begin
      code = 8'd0;
      code_length = 4'd1;
    end else if (zigzag <= 6'd2) begin
      code = {5'd0, zigzag[1], 2'b01};
      code_length = 4'd3;
    end else if (zigzag <= 6'd6) begin
      code = {3'd0, 2'(zigzag - 6'd3), 3'b011};
      code_length = 4'd5;
    end else begin
      code = {5'(zigzag - 6'd7), 3'b111};
      code_length = 4'd8;
    end
  end

  // Put each sign bit above its magnitude
  always_comb begin
    sign_position = '0;
    sign_position[count] = 1'b1;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      coefficient[k] = {1'b0, magnitude[k]} | (negative[k] ? sign_position : 19'd0);
    end
  end

  // Join the delta code to the first coefficient
  always_comb begin
    case (code_length)
      4'd1: field_first = {7'd0, coefficient[0], code[0]};
      4'd3: field_first = {5'd0, coefficient[0], code[2:0]};
      4'd5: field_first = {3'd0, coefficient[0], code[4:0]};
      default: field_first = {coefficient[0], code};
    endcase
  end

  assign field_rest[0] = coefficient[1];
  assign field_rest[1] = coefficient[2];
  assign field_rest[2] = coefficient[3];

  // Count the bits of each coefficient
  assign length[0] = 5'(code_length) + count + 5'(nonzero[0]);
  assign length[1] = count + 5'(nonzero[1]);
  assign length[2] = count + 5'(nonzero[2]);
  assign length[3] = count + 5'(nonzero[3]);

endmodule
