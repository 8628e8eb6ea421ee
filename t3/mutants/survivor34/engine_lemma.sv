// the clean fit engine with mutant 34's issue path beside it, its clock always running and scan_en low
module engine_lemma
  import tenino_dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fit_start,
  input  logic                  refill_start,
  input  logic [23:0]           lambda,
  input  logic [23:0]           gnorm,
  input  logic [31:0]           cap_drv_rdata,
  input  logic [31:0]           cap_fwd_rdata,
  input  logic [TAPS-1:0]       refill_ack,
  input  logic                  coef_wr,
  input  logic [3:0]            coef_index,
  input  logic                  coef_part,
  input  logic [23:0]           coef_wdata,
  input  logic                  pmat_rb_req,
  input  logic [5:0]            pmat_rb_addr,
  input  logic                  bist_enable,
  input  logic [5:0]            bist_addr,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic                  bist_even,
  input  logic                  bist_odd,
  input  logic                  bist_check,
  input  logic                  bist_expected_even,
  input  logic                  bist_expected_odd
);

  logic                  busy;
  logic                  refilling;
  logic                  finished;
  logic                  active;
  logic                  fit_drv_rd;
  logic [8:0]            fit_drv_addr;
  logic                  fit_fwd_rd;
  logic [8:0]            fit_fwd_addr;
  logic [TAPS-1:0]       refill_req;
  logic [TAPS*8-1:0]     refill_addr;
  logic [TAPS*64-1:0]    refill_word;
  logic [TAPS-1:0]       refill_done;
  logic [K*48-1:0]       coef;
  logic                  pmat_rb_ack;
  logic [63:0]           pmat_rb_word;
  logic                  bist_mismatch;

  dpd_fit_engine_shadow u (
    .clk                (clk),
    .root_clk           (clk),
    .unit_enable        (1'b1),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .fit_start          (fit_start),
    .refill_start       (refill_start),
    .lambda             (lambda),
    .gnorm              (gnorm),
    .busy               (busy),
    .refilling          (refilling),
    .finished           (finished),
    .active             (active),
    .fit_drv_rd         (fit_drv_rd),
    .fit_drv_addr       (fit_drv_addr),
    .fit_fwd_rd         (fit_fwd_rd),
    .fit_fwd_addr       (fit_fwd_addr),
    .cap_drv_rdata      (cap_drv_rdata),
    .cap_fwd_rdata      (cap_fwd_rdata),
    .refill_req         (refill_req),
    .refill_addr        (refill_addr),
    .refill_word        (refill_word),
    .refill_ack         (refill_ack),
    .refill_done        (refill_done),
    .coef               (coef),
    .coef_wr            (coef_wr),
    .coef_index         (coef_index),
    .coef_part          (coef_part),
    .coef_wdata         (coef_wdata),
    .pmat_rb_req        (pmat_rb_req),
    .pmat_rb_addr       (pmat_rb_addr),
    .pmat_rb_ack        (pmat_rb_ack),
    .pmat_rb_word       (pmat_rb_word),
    .bist_enable        (bist_enable),
    .bist_addr          (bist_addr),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_even          (bist_even),
    .bist_odd           (bist_odd),
    .bist_check         (bist_check),
    .bist_expected_even (bist_expected_even),
    .bist_expected_odd  (bist_expected_odd),
    .bist_mismatch      (bist_mismatch)
  );

  localparam logic [3:0] PH_IDLE   = 4'd0;
  localparam logic [3:0] PH_INIT   = 4'd1;
  localparam logic [3:0] PH_BASIS  = 4'd2;
  localparam logic [3:0] PH_H      = 4'd7;
  localparam logic [3:0] PH_DRAIN  = 4'd10;
  localparam logic [3:0] PH_REFILL = 4'd11;
  localparam logic [3:0] D_Q       = 4'd7;

  // start from reset
  logic start = 1'b1;
  always_ff @(posedge clk) start <= 1'b0;
  always_comb if (start) assume (!rst_n);

  // the clean mac's operation in the cycle before
  logic x_before;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) x_before <= 1'b0;
    else x_before <= u.mac_valid;
  end

  // q of the mutant written by an extra result and not yet by one of the clean engine's
  logic stale;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stale <= 1'b0;
    else if (u.result_dest_m == D_Q && u.result_dest != D_Q) stale <= 1'b1;
    else if (u.result_dest == D_Q) stale <= 1'b0;
  end

  always_comb begin
    if (rst_n && !start) begin
`ifdef CHAIN
      // chains of the clean engine are unbroken
      if (u.mac_valid && !u.mac_first) assert (x_before);
`elsif EXTRA
      // the mutant's extra operations end no chain but into q
      if (u.mac_valid_m && !u.mac_valid) assert (!u.mac_last_m || u.mac_dest_m == D_Q);
`ifdef HELPERS
      // sequencer at rest or filling holds its step fields at zero
      assert (u.phase <= PH_REFILL);
      if (!u.busy) assert (u.phase == PH_IDLE);
      if (u.refilling) assert (u.phase == PH_REFILL && u.busy);
      if (u.finished) assert (u.refilling && u.ack_addr == 8'd0);
      if (u.phase == PH_IDLE || u.phase == PH_INIT || u.phase == PH_DRAIN || u.phase == PH_REFILL) assert (u.prod == 3'd0);
      for (int s = 0; s < 4; s++) begin
        assert (u.delay_line[s].phase <= PH_REFILL);
        if (u.delay_line[s].phase == PH_IDLE || u.delay_line[s].phase == PH_INIT || u.delay_line[s].phase == PH_DRAIN
            || u.delay_line[s].phase == PH_REFILL) assert (u.delay_line[s].prod == 3'd0 && !u.delay_line[s].valid);
        if (u.delay_line[s].phase > PH_BASIS && u.delay_line[s].phase < PH_DRAIN) assert (u.delay_line[s].valid);
        if (u.delay_line[s].phase == PH_BASIS && u.delay_line[s].kind != 4'd0 && u.delay_line[s].kind != 4'd10)
          assert (u.delay_line[s].valid);
      end
`endif
`elsif STALE
      // no PH_H operation reads q while the mutant's q is stale
      if (stale) assert (!(u.mac_valid && !u.fill_go && u.issued.phase == PH_H));
`elsif DATA
      // every clean operation goes to the mutant's mac unchanged, but for q read in PH_H
      if (u.mac_valid) begin
        assert (u.mac_valid_m);
        assert ({u.mac_first_m, u.mac_last_m, u.mac_negate_m, u.mac_shift_m, u.mac_width_m, u.mac_dest_m,
                 u.mac_index_m, u.mac_part_m, u.mac_flag_m}
                == {u.mac_first, u.mac_last, u.mac_negate, u.mac_shift, u.mac_width, u.mac_dest,
                 u.mac_index, u.mac_part, u.mac_flag});
        assert ({u.mac_b_m, u.mac_preload_m} == {u.mac_b, u.mac_preload});
        if (u.fill_go || u.issued.phase != PH_H) assert (u.mac_a_m == u.mac_a);
        else assert (u.q_reg != u.q_reg_m || u.mac_a_m == u.mac_a);
      end

`endif
    end
  end

`ifdef COVER
  // the extra result is reached, and a PH_H operation follows it
  logic was_stale;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) was_stale <= 1'b0;
    else if (stale) was_stale <= 1'b1;
  end

  always_comb begin
    if (rst_n && !start) begin
      cover (stale);
      cover (was_stale && !stale);
      cover (was_stale && u.mac_valid && !u.fill_go && u.issued.phase == PH_H);
    end
  end
`endif

`ifdef NEGATIVE
  // must fail: the extra operation into q does end a chain
  always_comb begin
    if (rst_n && !start && u.mac_valid_m && !u.mac_valid) assert (!u.mac_last_m);
  end
`endif

endmodule
