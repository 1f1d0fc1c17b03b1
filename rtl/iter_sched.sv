// Scheduler and sequencer of one channel-iteration. It picks the next eligible channel
// round robin, holds that channel's link beats, reads the state and lets phase_gen
// advance it, and starts the feeder so that the first tap meets the terms of epoch 0.
// When the accumulator has its thirteen sums it runs the solver, writes state words
// 0 to 2 back and pushes the result record in the cycle of the last write. Every
// control that leaves the unit, and every per-iteration copy, comes from a register.
module iter_sched #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 test_mode,
    // configuration and status
    input  logic                 run,
    input  logic [15:0]          chan_en,
    input  logic                 table_valid,
    input  logic [15:0]          state_valid,
    input  logic [7:0]           tap_spacing,
    input  logic [15:0]          kappa,
    input  logic [3:0]           conv_shift,
    input  logic [5*31-1:0]      limits,
    output logic                 busy,
    output logic                 iter_done,
    // window state and link block
    input  logic [15:0]          chan_full,
    input  logic [15:0]          chan_open,
    input  logic [16*6-1:0]      chan_head,
    input  logic [16*16-1:0]     chan_epoch_num,
    output logic                 block,
    output logic [3:0]           block_chan,
    // tap feeder
    output logic                 feed_start,
    output logic                 feed_half,
    output logic [2:0]           feed_chan,
    output logic [5:0]           feed_head,
    input  logic                 feed_busy,
    input  logic                 tap_valid,
    // The accumulator counts the epochs itself, so the feeder's epoch index is left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]           tap_epoch,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]           tap_pair,
    input  logic [63:0]          tap_data,
    // state store engine port
    output logic                 st_req,
    output logic                 st_write,
    output logic [5:0]           st_addr,
    output logic [63:0]          st_wdata,
    input  logic [63:0]          st_rdata,
    // result FIFO
    input  logic                 res_room,
    output logic                 res_push,
    output logic [63:0]          res_beat0,
    output logic [63:0]          res_beat1,
    output logic [63:0]          res_beat2,
    // shape tables
    input  logic                 tbl_req,
    input  logic                 tbl_write,
    input  logic [7:0]           tbl_addr,
    input  logic [31:0]          tbl_wdata,
    output logic [31:0]          tbl_rdata,
    input  logic                 bist_mode,
    input  logic                 bist_req,
    input  logic                 bist_write,
    input  logic [7:0]           bist_addr,
    input  logic [31:0]          bist_wdata,
    output logic [LANES*32-1:0]  bist_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    FEED,
    DRAIN,
    SOLVE,
    WRITE
  } fsm_t;

  // phase_gen holds the terms of epoch 0 from count 14, eleven cycles after word 1
  // arrives, and the first tap reaches lane stage 0 three or four cycles after feed_start.
  localparam logic [3:0] FEED_START = 4'd11;
  localparam logic [3:0] WRITE_LAST = 4'd2;

  fsm_t               fsm;
  logic [3:0]         count;
  logic [3:0]         chan;
  logic [15:0]        chan_select;
  logic [15:0]        chan_epoch;
  logic [5:0]         chan_slot;
  logic [5:0]         head;
  logic               pair_done;

  logic [15:0]        eligible;
  logic [15:0]        after_last;
  logic [15:0]        candidates;
  logic [3:0]         pick_chan;
  logic [15:0]        eligible_held;
  logic               pick;
  logic               drop;
  logic [1:0]         word;
  logic               load_state;
  logic               load_rate;
  logic               load_phase;
  logic               config_clk;
  logic               state_clk;

  // per-iteration copies
  logic [7:0]         spacing_held;
  logic [15:0]        kappa_held;
  logic [5*31-1:0]    limits_held;
  logic [3:0]         conv_shift_held;
  logic [15:0]        epoch_held;
  logic [15:0]        n_old;
  logic [15:0]        epoch_distance;
  logic [7:0]         delta;
  logic [15:0]        amp;
  logic [7:0]         iter;
  logic               stale;

  // advanced state and epoch terms
  logic signed [31:0] tau;
  logic [31:0]        phi;
  logic signed [31:0] omega;
  logic signed [31:0] alpha;
  logic signed [22:0] code_base;
  logic signed [15:0] cosine;
  logic signed [15:0] cosine_plus_sine;
  logic signed [15:0] cosine_minus_sine;

  // lane products and sums
  logic [LANES-1:0]   product_valid;
  logic [LANES-1:0][30:0] hh;
  logic [LANES-1:0][31:0] hg;
  logic [LANES-1:0][30:0] gg;
  logic [LANES-1:0][31:0] hr;
  logic [LANES-1:0][31:0] gr;
  logic [LANES-1:0][30:0] pp;
  logic [LANES-1:0][31:0] pr;
  logic [LANES-1:0][31:0] shape_rdata;
  logic [47:0]        m_aa;
  logic [47:0]        m_at;
  logic [47:0]        m_tt;
  logic [47:0]        m_pp;
  logic [47:0]        m_pw;
  logic [47:0]        m_pf;
  logic [47:0]        m_wf;
  logic [47:0]        m_ff;
  logic [47:0]        b_a;
  logic [47:0]        b_t;
  logic [47:0]        b_p;
  logic [47:0]        b_w;
  logic [47:0]        b_f;
  logic               sums_complete;

  logic               solver_start;
  logic               solver_done;
  logic [15:0]        new_amp;
  logic [31:0]        new_tau;
  logic [31:0]        new_phi;
  logic [31:0]        new_omega;
  logic [31:0]        new_alpha;
  logic [7:0]         new_iter;
  logic               converged;
  logic               ill;
  logic [63:0]        word0;
  logic [63:0]        word1;
  logic [63:0]        word2;

  // The feeder deals one tap pair a cycle, so the lane count is fixed at two.
  initial assert (LANES == 2);

  // Eligibility is registered, since its inputs come from units across the die. It is
  // only taken while idle, so a pick never sees the FIFO room from before a push.
  assign eligible = chan_en & state_valid & chan_full & ~chan_open & {16{run & table_valid & res_room}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_held <= '0;
    end else begin
      eligible_held <= (fsm == IDLE) ? eligible : 16'd0;
    end
  end

  // round robin after the last pick
  assign after_last = eligible_held & ~((16'd2 << chan) - 16'd1);
  assign candidates = (|after_last) ? after_last : eligible_held;

  always_comb begin
    pick_chan = 4'd0;
    for (int c = 15; c >= 0; c--) begin
      if (candidates[c]) begin
        pick_chan = 4'(c);
      end
    end
  end

  assign pick = (fsm == IDLE) & (|eligible_held);
  // A wrong pair or a clear in the pick cycle leaves the channel idle but its window
  // cleared, so the check cycle drops the pick on a window that is no longer full too.
  assign drop = (fsm == CHECK) & (|((chan_open | ~chan_full) & chan_select));

  // The picked channel's window fields are chosen by a one-hot copy of the channel, so
  // that no register drives the four hundred select loads of these multiplexers.
  always_comb begin
    chan_epoch = '0;
    chan_slot = '0;
    for (int c = 0; c < 16; c++) begin
      chan_epoch = chan_epoch | (chan_epoch_num[16*c+:16] & {16{chan_select[c]}});
      chan_slot = chan_slot | (chan_head[6*c+:6] & {6{chan_select[c]}});
    end
  end

  // Sequence. The state port, phase_gen, feeder and FIFO strobes are registered, each
  // set one cycle ahead of the cycle it marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsm <= IDLE;
      count <= 4'd0;
      chan <= 4'd15;
      chan_select <= '0;
      block <= 1'b0;
      st_req <= 1'b0;
      st_write <= 1'b0;
      word <= 2'd0;
      load_state <= 1'b0;
      load_rate <= 1'b0;
      load_phase <= 1'b0;
      feed_start <= 1'b0;
      res_push <= 1'b0;
    end else begin
      load_state <= 1'b0;
      load_rate <= 1'b0;
      load_phase <= 1'b0;
      feed_start <= 1'b0;
      res_push <= 1'b0;
      unique case (fsm)
        IDLE: begin
          if (pick) begin
            fsm <= CHECK;
            chan <= pick_chan;
            chan_select <= 16'd1 << pick_chan;
            block <= 1'b1;
          end
        end
        CHECK: begin
          count <= 4'd0;
          if (drop) begin
            fsm <= IDLE;
            block <= 1'b0;
          end else begin
            fsm <= READ;
            st_req <= 1'b1;
            word <= 2'd2;
          end
        end
        READ: begin
          // words 2, 1 and 0 are read in counts 0 to 2 and arrive in counts 2 to 4
          count <= count + 4'd1;
          word <= word - 2'd1;
          st_req <= count < 4'd2;
          load_state <= count == 4'd1;
          load_rate <= count == 4'd2;
          load_phase <= count == 4'd3;
          feed_start <= count == FEED_START - 4'd1;
          if (count == FEED_START) begin
            fsm <= FEED;
          end
        end
        FEED: begin
          if (!feed_busy) begin
            fsm <= DRAIN;
            block <= 1'b0;
          end
        end
        DRAIN: begin
          if (sums_complete) begin
            fsm <= SOLVE;
          end
        end
        SOLVE: begin
          count <= 4'd0;
          if (solver_done) begin
            fsm <= WRITE;
            st_req <= 1'b1;
            st_write <= 1'b1;
            word <= 2'd0;
          end
        end
        WRITE: begin
          count <= count + 4'd1;
          word <= word + 2'd1;
          res_push <= count == WRITE_LAST - 4'd1;
          if (count == WRITE_LAST) begin
            fsm <= IDLE;
            st_req <= 1'b0;
            st_write <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = fsm != IDLE;
  assign block_chan = chan;

  // Per-iteration copies. Each group has its own gate, which opens only in the cycle
  // of its load, so the registers need no hold multiplexer.
  clock_gate u_config_gate (
      .clk(clk),
      .enable(fsm == CHECK),
      .test_enable(scan_en),
      .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    spacing_held <= tap_spacing;
    kappa_held <= kappa;
    limits_held <= limits;
    conv_shift_held <= conv_shift;
    epoch_held <= chan_epoch;
    head <= chan_slot;
  end

  clock_gate u_state_gate (
      .clk(clk),
      .enable(load_state),
      .test_enable(scan_en),
      .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    amp <= st_rdata[15:0];
    iter <= st_rdata[39:32];
    n_old <= epoch_held - 16'd64;
    delta <= epoch_distance[7:0];
    stale <= |epoch_distance[15:8];
  end

  assign epoch_distance = epoch_held - 16'd64 - st_rdata[31:16];

  assign st_addr = {chan, word};

  phase_gen u_phase_gen (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .state_word(st_rdata),
      .load_rate(load_rate),
      .load_phase(load_phase),
      .delta(delta),
      .stale(stale),
      .kappa(kappa_held),
      .epoch_step(pair_done),
      .tau(tau),
      .phi(phi),
      .omega(omega),
      .alpha(alpha),
      .code_base(code_base),
      .cosine(cosine),
      .cosine_plus_sine(cosine_plus_sine),
      .cosine_minus_sine(cosine_minus_sine)
  );

  // feeder
  assign feed_half = chan[3];
  assign feed_chan = chan[2:0];
  assign feed_head = head;

  // epoch terms move on after the last pair of an epoch has passed lane stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= tap_valid & (tap_pair == 2'd3);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    replica_lane #(
        .LANE(lane)
    ) u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .tap_valid(tap_valid),
        .tap_pair(tap_pair),
        .tap_data(tap_data[32*lane+:32]),
        .code_base(code_base),
        .cosine(cosine),
        .cosine_plus_sine(cosine_plus_sine),
        .cosine_minus_sine(cosine_minus_sine),
        .tap_spacing(spacing_held),
        .amp(amp),
        .product_valid(product_valid[lane]),
        .hh(hh[lane]),
        .hg(hg[lane]),
        .gg(gg[lane]),
        .hr(hr[lane]),
        .gr(gr[lane]),
        .pp(pp[lane]),
        .pr(pr[lane]),
        .tbl_req(tbl_req),
        .tbl_write(tbl_write),
        .tbl_addr(tbl_addr),
        .tbl_wdata(tbl_wdata),
        .bist_mode(bist_mode),
        .bist_req(bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .shape_rdata(shape_rdata[lane])
    );
  end

  assign tbl_rdata = shape_rdata[0];
  assign bist_rdata = shape_rdata;

  normal_acc #(
      .LANES(LANES)
  ) u_normal_acc (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(feed_start),
      .add(&product_valid),
      .hh(hh),
      .hg(hg),
      .gg(gg),
      .hr(hr),
      .gr(gr),
      .pp(pp),
      .pr(pr),
      .m_aa(m_aa),
      .m_at(m_at),
      .m_tt(m_tt),
      .m_pp(m_pp),
      .m_pw(m_pw),
      .m_pf(m_pf),
      .m_wf(m_wf),
      .m_ff(m_ff),
      .b_a(b_a),
      .b_t(b_t),
      .b_p(b_p),
      .b_w(b_w),
      .b_f(b_f),
      .complete(sums_complete)
  );

  assign solver_start = (fsm == DRAIN) & sums_complete;

  chol_solver u_chol_solver (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(solver_start),
      .m_aa(m_aa),
      .m_at(m_at),
      .m_tt(m_tt),
      .m_pp(m_pp),
      .m_pw(m_pw),
      .m_pf(m_pf),
      .m_ww(m_pf),
      .m_wf(m_wf),
      .m_ff(m_ff),
      .b_a(b_a),
      .b_t(b_t),
      .b_p(b_p),
      .b_w(b_w),
      .b_f(b_f),
      .amp(amp),
      .tau(tau),
      .phi(phi),
      .omega(omega),
      .alpha(alpha),
      .iter(iter),
      .limits(limits_held),
      .conv_shift(conv_shift_held),
      .done(solver_done),
      .new_amp(new_amp),
      .new_tau(new_tau),
      .new_phi(new_phi),
      .new_omega(new_omega),
      .new_alpha(new_alpha),
      .new_iter(new_iter),
      .converged(converged),
      .ill(ill)
  );

  // write-back and record
  assign word0 = {new_phi, new_tau};
  assign word1 = {new_alpha, new_omega};
  assign word2 = {21'd0, stale, ill, converged, new_iter, n_old, new_amp};

  always_comb begin
    unique case (word)
      2'd0: st_wdata = word0;
      2'd1: st_wdata = word1;
      default: st_wdata = word2;
    endcase
  end

  assign iter_done = res_push;
  assign res_beat0 = {16'd0, chan, word2[43:0]};
  assign res_beat1 = word0;
  assign res_beat2 = word1;

endmodule
