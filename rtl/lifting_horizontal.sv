// Horizontal lifting pass

module lifting_horizontal #(
  parameter int SAMPLE_WIDTH = 14,
  parameter int INDEX_WIDTH = 9,
  parameter int TAG_WIDTH = 15
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             in_valid,
  input  logic                             in_token,
  input  logic signed [SAMPLE_WIDTH-1:0]   in_sample,
  input  logic                             in_first,
  input  logic                             in_odd,
  input  logic                             in_end,
  input  logic [INDEX_WIDTH-1:0]           in_half,
  input  logic [TAG_WIDTH-1:0]             in_tag,
  input  logic [2*SAMPLE_WIDTH+1:0]        in_payload,

  output logic                             out_valid,
  output logic                             out_token,
  output logic signed [SAMPLE_WIDTH:0]     out_low,
  output logic signed [SAMPLE_WIDTH:0]     out_high,
  output logic [INDEX_WIDTH-1:0]           out_index,
  output logic [TAG_WIDTH-1:0]             out_tag,
  output logic                             busy
);

  localparam int OUT_WIDTH = SAMPLE_WIDTH + 1;

  logic signed [SAMPLE_WIDTH-1:0] even_sample;
  logic signed [SAMPLE_WIDTH-1:0] odd_sample;
  logic signed [SAMPLE_WIDTH-1:0] centre;
  logic signed [SAMPLE_WIDTH-1:0] right;
  logic signed [OUT_WIDTH-1:0]    detail;
  logic                           emit;
  logic [INDEX_WIDTH-1:0]         index;

  logic                           detail_valid;
  logic                           detail_token;
  logic                           detail_first;
  logic signed [OUT_WIDTH-1:0]    detail_value;
  logic signed [OUT_WIDTH-1:0]    detail_even;
  logic [INDEX_WIDTH-1:0]         detail_index;
  logic [TAG_WIDTH-1:0]           detail_tag;

  logic signed [OUT_WIDTH:0]      detail_plus_one;
  logic signed [OUT_WIDTH-1:0]    term;
  logic signed [OUT_WIDTH-1:0]    term_left;
  logic signed [OUT_WIDTH-1:0]    term_previous;
  logic signed [OUT_WIDTH-1:0]    smooth;

  // Predict from the neighbours, mirrored at the row end
  assign emit = in_valid && !in_token && !in_first && (!in_odd || in_end);
  assign centre = in_odd ? in_sample : odd_sample;
  assign right = in_odd ? even_sample : in_sample;
  assign detail = OUT_WIDTH'(centre) - OUT_WIDTH'(even_sample >>> 1) - OUT_WIDTH'(right >>> 1);
  assign index = in_odd ? in_half : in_half - 1'b1;

  // Keep the last even and odd samples
  always_ff @(posedge clk) begin
    if (in_valid && !in_token && !in_odd) even_sample <= in_sample;
    if (in_valid && !in_token && in_odd) odd_sample <= in_sample;
  end

  // Register the detail, or the token payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) detail_valid <= 1'b0;
    else detail_valid <= emit || (in_valid && in_token);
  end

  always_ff @(posedge clk) begin
    detail_token <= in_token;
    detail_first <= index == '0;
    detail_index <= index;
    detail_tag <= in_tag;
    detail_value <= in_token ? in_payload[2*OUT_WIDTH-1:OUT_WIDTH] : detail;
    detail_even <= in_token ? in_payload[OUT_WIDTH-1:0] : OUT_WIDTH'(even_sample);
  end

  // Update from the two rounded detail terms, d[-1] = d[0] on the first pair
  assign detail_plus_one = (OUT_WIDTH + 1)'(detail_value) + 1'b1;
  assign term = OUT_WIDTH'(detail_plus_one >>> 2);
  assign term_left = detail_first ? term : term_previous;
  assign smooth = detail_even + term_left + term;

  always_ff @(posedge clk) begin
    if (detail_valid && !detail_token) term_previous <= term;
  end

  // Register the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else out_valid <= detail_valid;
  end

  always_ff @(posedge clk) begin
    out_token <= detail_token;
    out_low <= detail_token ? detail_even : smooth;
    out_high <= detail_value;
    out_index <= detail_index;
    out_tag <= detail_tag;
  end

  assign busy = detail_valid || out_valid;

endmodule
