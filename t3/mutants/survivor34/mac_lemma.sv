// two macs, x as in the clean engine and y as in mutant 34: y takes every operation of x unchanged and may take more
// between them. Under x's chains being unbroken and y's extra operations ending no chain but into q, y gives every
// result of x, equal in value and tag, and its only other results go to q.
module mac_lemma #(
  parameter int TAG_WIDTH = 10
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 x_valid,
  input logic                 x_first,
  input logic                 x_last,
  input logic                 x_negate,
  input logic [23:0]          x_a,
  input logic [23:0]          x_b,
  input logic [55:0]          x_preload,
  input logic [4:0]           x_shift,
  input logic [1:0]           x_width,
  input logic [TAG_WIDTH-1:0] x_tag,
  input logic                 y_valid,
  input logic                 y_first,
  input logic                 y_last,
  input logic                 y_negate,
  input logic [23:0]          y_a,
  input logic [23:0]          y_b,
  input logic [55:0]          y_preload,
  input logic [4:0]           y_shift,
  input logic [1:0]           y_width,
  input logic [TAG_WIDTH-1:0] y_tag
);

  localparam logic [3:0] D_Q = 4'd7;

  logic                 x_out_valid;
  logic [31:0]          x_out_result;
  logic [TAG_WIDTH-1:0] x_out_tag;
  logic                 y_out_valid;
  logic [31:0]          y_out_result;
  logic [TAG_WIDTH-1:0] y_out_tag;

  dpd_mac #(.TAG_WIDTH(TAG_WIDTH)) x (
    .clk, .rst_n,
    .in_valid (x_valid), .in_first (x_first), .in_last (x_last), .in_negate (x_negate), .in_a (x_a), .in_b (x_b),
    .in_preload (x_preload), .in_shift (x_shift), .in_width (x_width), .in_tag (x_tag),
    .out_valid (x_out_valid), .out_result (x_out_result), .out_tag (x_out_tag)
  );

  dpd_mac #(.TAG_WIDTH(TAG_WIDTH)) y (
    .clk, .rst_n,
    .in_valid (y_valid), .in_first (y_first), .in_last (y_last), .in_negate (y_negate), .in_a (y_a), .in_b (y_b),
    .in_preload (y_preload), .in_shift (y_shift), .in_width (y_width), .in_tag (y_tag),
    .out_valid (y_out_valid), .out_result (y_out_result), .out_tag (y_out_tag)
  );

  // start from reset
  logic start = 1'b1;
  always_ff @(posedge clk) start <= 1'b0;
  always_comb if (start) assume (!rst_n);

  // x's operation in the cycle before
  logic x_before;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) x_before <= 1'b0;
    else x_before <= x_valid;
  end

  // environment
  always_comb begin
    if (x_valid) begin
      assume (y_valid);
      assume ({y_first, y_last, y_negate, y_a, y_b, y_preload, y_shift, y_width, y_tag}
              == {x_first, x_last, x_negate, x_a, x_b, x_preload, x_shift, x_width, x_tag});
      assume (x_first || x_before);
    end
    if (y_valid && !x_valid) assume (!y_last || y_tag[TAG_WIDTH-1 -: 4] == D_Q);
  end

  // claim
  always_comb begin
    if (rst_n && !start) begin
      if (x_out_valid) begin
        assert (y_out_valid);
        assert (y_out_result == x_out_result);
        assert (y_out_tag == x_out_tag);
      end
      if (y_out_valid && !x_out_valid) assert (y_out_tag[TAG_WIDTH-1 -: 4] == D_Q);
    end
  end

  // stage by stage
  always_comb begin
    if (rst_n && !start) begin
      if (x.op_valid) begin
        assert (y.op_valid);
        assert ({y.op_first, y.op_last, y.op_a, y.op_b, y.op_preload, y.op_shift, y.op_width, y.op_tag}
                == {x.op_first, x.op_last, x.op_a, x.op_b, x.op_preload, x.op_shift, x.op_width, x.op_tag});
        assert (x.op_first || x.pp_valid);
      end
      if (x.pp_valid) begin
        assert (y.pp_valid);
        assert ({y.pp_first, y.pp_last, y.pp_low, y.pp_high, y.pp_base, y.pp_shift, y.pp_width, y.pp_tag}
                == {x.pp_first, x.pp_last, x.pp_low, x.pp_high, x.pp_base, x.pp_shift, x.pp_width, x.pp_tag});
        if (!x.pp_first) assert (y.acc == x.acc);
      end
      if (x.out_valid) begin
        assert ({y.acc, y.acc_shift, y.acc_width, y.out_tag} == {x.acc, x.acc_shift, x.acc_width, x.out_tag});
      end
      if (y.op_valid && !x.op_valid) assert (!y.op_last || y.op_tag[TAG_WIDTH-1 -: 4] == D_Q);
      if (y.pp_valid && !x.pp_valid) assert (!y.pp_last || y.pp_tag[TAG_WIDTH-1 -: 4] == D_Q);
    end
  end

endmodule
