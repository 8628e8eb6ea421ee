`timescale 1ns/10ps
`ifndef DPD_TOP
`define DPD_TOP tenino_dpd
`endif

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 32;
  localparam int WALK = 32;

  logic        shift_clk = 1'b1;
  logic        resets_n = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [15:0] drv_out_i;
  wire  [15:0] drv_out_q;
  wire         drv_out_valid;
  wire         drv_out_gate;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // mode shift: both clocks in phase at 25 MHz, resets held high by the tester
  `DPD_TOP dut (
    .clk_core      (shift_clk),
    .rst_core_n    (resets_n),
    .pclk          (shift_clk),
    .presetn       (resets_n),
    .drv_in_i      (16'd0),
    .drv_in_q      (16'd0),
    .drv_in_valid  (1'b0),
    .drv_in_gate   (1'b0),
    .drv_out_i     (drv_out_i),
    .drv_out_q     (drv_out_q),
    .drv_out_valid (drv_out_valid),
    .drv_out_gate  (drv_out_gate),
    .fb_fwd_i      (16'd0),
    .fb_fwd_q      (16'd0),
    .fb_rfl_i      (16'd0),
    .fb_rfl_q      (16'd0),
    .fb_valid      (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "chains.svh"

  localparam int LOADED = LONGEST + MARGIN;
  localparam int EDGES = LOADED + LONGEST;

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // a walking one at a different offset in every chain, then random bits
  logic pattern [8][EDGES];
  int   seed = 1;

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        if (bit_index < WALK) begin
          pattern[chain][bit_index] = (bit_index % 8) == chain;
        end else begin
          pattern[chain][bit_index] = $random(seed);
        end
      end
    end
  end

  int port_errors = 0;
  int flop_errors = 0;
  int compared = 0;
  int flops_compared = 0;

  task automatic port_error(int chain, int shift_edge, logic seen, logic expected);
    port_errors++;
    if (port_errors <= 10) begin
      $display("scan_out[%0d] after %0d shifts: %b, expected pattern bit %0d = %b",
               chain, shift_edge, seen, shift_edge - LENGTH[chain], expected);
    end
  endtask

  task automatic flop_error(int chain, int position, int shift_edge, logic seen, logic expected);
    flop_errors++;
    if (flop_errors <= 10) begin
      $display("chain %0d position %0d after %0d shifts: %b, expected pattern bit %0d = %b",
               chain, position, shift_edge, seen, shift_edge - 1 - position, expected);
    end
  endtask

  // the clock starts high, so a falling-edge head takes its first bit before the first shift
  // scan_in changes a quarter period after each shift, within the tester's input budget, and everything is read a quarter period before the next
  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int shift_edge = 1; shift_edge <= EDGES; shift_edge++) begin
      @(posedge shift_clk);
      #(PERIOD / 4);
      if (shift_edge < EDGES) begin
        for (int chain = 0; chain < 8; chain++) begin
          scan_in[chain] = pattern[chain][shift_edge];
        end
      end
      #(PERIOD / 2);

      for (int chain = 0; chain < 8; chain++) begin
        if (shift_edge >= LENGTH[chain]) begin
          compared++;
          if (scan_out[chain] !== pattern[chain][shift_edge - LENGTH[chain]]) begin
            port_error(chain, shift_edge, scan_out[chain], pattern[chain][shift_edge - LENGTH[chain]]);
          end
        end
      end

      // every flop against its place in the list, so that the walking ones find any two out of order
      // a falling-edge head already holds the bit that the next shift moves on
      for (int chain = 0; chain < 8; chain++) begin
        if (HEAD[chain] && shift_edge < EDGES) begin
          flops_compared++;
          if (head_q[chain] !== pattern[chain][shift_edge]) begin
            flop_error(chain, -1, shift_edge, head_q[chain], pattern[chain][shift_edge]);
          end
        end
        for (int position = 0; position < LENGTH[chain] && position < shift_edge; position++) begin
          flops_compared++;
          if (flop_q[chain][position] !== pattern[chain][shift_edge - 1 - position]) begin
            flop_error(chain, position, shift_edge, flop_q[chain][position], pattern[chain][shift_edge - 1 - position]);
          end
        end
      end
    end

    $display("%0d shifts, %0d scan_out bits compared, %0d wrong, %0d flop bits compared, %0d wrong",
             EDGES, compared, port_errors, flops_compared, flop_errors);
    if (port_errors == 0 && flop_errors == 0) begin
      $display("PASS scan-shift: chains of %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d flops shift in their listed order",
               LENGTH[0], LENGTH[1], LENGTH[2], LENGTH[3], LENGTH[4], LENGTH[5], LENGTH[6], LENGTH[7]);
    end else begin
      $display("FAIL scan-shift: %0d scan_out bits and %0d flop bits wrong", port_errors, flop_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
