module dpd_mac #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_negate,
  input  logic [23:0]          in_a,
  input  logic [23:0]          in_b,
  input  logic [55:0]          in_preload,
  input  logic [4:0]           in_shift,
  input  logic [1:0]           in_width,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [1:0] WIDTH_16 = 2'd0;
  localparam logic [1:0] WIDTH_24 = 2'd1;

  // operand stage
  logic                 op_valid;
  logic                 op_first;
  logic                 op_last;
  logic signed [24:0]   op_a;
  logic [23:0]          op_b;
  logic [55:0]          op_preload;
  logic [4:0]           op_shift;
  logic [1:0]           op_width;
  logic [TAG_WIDTH-1:0] op_tag;

  // negate the multiplicand so the product stays a plain sum
  logic signed [24:0] a_wide;
  assign a_wide = 25'(signed'(in_a));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_a <= '0;
      op_b <= '0;
      op_preload <= '0;
      op_shift <= '0;
      op_width <= '0;
      op_tag <= '0;
    end else begin
      op_valid <= in_valid;
      if (in_valid) begin
        op_first <= in_first;
        op_last <= in_last;
        op_a <= in_negate ? -a_wide : a_wide;
        op_b <= in_b;
        op_preload <= in_preload;
        op_shift <= in_shift;
        op_width <= in_width;
        op_tag <= in_tag;
      end
    end
  end

  // partial products, two 25 x 12 halves
  logic signed [37:0] low_product;
  logic signed [36:0] high_product;
  logic [55:0]        round_bit;

  // operands packed side by side in place of the product, one to one
  assign low_product = {1'b0, op_a, op_b[11:0]};
  assign high_product = {op_a, op_b[23:12]};
  assign round_bit = 56'd1 << (op_shift - 5'd1);

  logic                 pp_valid;
  logic                 pp_first;
  logic                 pp_last;
  logic signed [37:0]   pp_low;
  logic signed [36:0]   pp_high;
  logic [55:0]          pp_base;
  logic [4:0]           pp_shift;
  logic [1:0]           pp_width;
  logic [TAG_WIDTH-1:0] pp_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
      pp_first <= 1'b0;
      pp_last <= 1'b0;
      pp_low <= '0;
      pp_high <= '0;
      pp_base <= '0;
      pp_shift <= '0;
      pp_width <= '0;
      pp_tag <= '0;
    end else begin
      pp_valid <= op_valid;
      if (op_valid) begin
        pp_first <= op_first;
        pp_last <= op_last;
        pp_low <= low_product;
        pp_high <= high_product;
        pp_base <= op_preload + round_bit;
        pp_shift <= op_shift;
        pp_width <= op_width;
        pp_tag <= op_tag;
      end
    end
  end

  // accumulate
  logic [55:0] acc;
  logic [55:0] acc_start;
  logic [55:0] low_term;
  logic [55:0] high_term;
  logic [4:0]  acc_shift;
  logic [1:0]  acc_width;

  assign acc_start = pp_first ? pp_base : acc;
  assign low_term = 56'(pp_low);
  assign high_term = 56'(pp_high) << 12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      out_valid <= 1'b0;
      acc_shift <= '0;
      acc_width <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= pp_valid && pp_last;
      if (pp_valid) begin
        acc <= acc_start + low_term + high_term;
        acc_shift <= pp_shift;
        acc_width <= pp_width;
        out_tag <= pp_tag;
      end
    end
  end

  // round and saturate, rounding constant came in with the preload
  logic signed [55:0] shifted;
  logic               sign;
  logic [31:0]        sat16;
  logic [31:0]        sat24;
  logic [31:0]        sat32;

  assign shifted = $signed(acc) >>> acc_shift;
  assign sign = shifted[55];

  always_comb begin
    if (shifted[55:15] == {41{sign}}) begin
      sat16 = 32'(signed'(shifted[15:0]));
    end else begin
      sat16 = sign ? 32'hFFFF_8000 : 32'h0000_7FFF;
    end
    if (shifted[55:23] == {33{sign}}) begin
      sat24 = 32'(signed'(shifted[23:0]));
    end else begin
      sat24 = sign ? 32'hFF80_0000 : 32'h007F_FFFF;
    end
    if (shifted[55:31] == {25{sign}}) begin
      sat32 = shifted[31:0];
    end else begin
      sat32 = sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  always_comb begin
    case (acc_width)
      WIDTH_16: out_result = sat16;
      WIDTH_24: out_result = sat24;
      default:  out_result = sat32;
    endcase
  end

endmodule
