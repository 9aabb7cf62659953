// Rawson-AEC top level

module rawson_aec #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [15:0] in_ref,
  input  logic [63:0] in_mic,
  input  logic        in_strobe,
  output logic [63:0] out_cancel,
  output logic [63:0] out_estimate,
  output logic        out_strobe,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  localparam int CHANNELS_PER_LANE = 4 / LANES;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Release the resets
  logic core_rst_n;
  logic apb_rst_n;

  aec_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  aec_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Gate the unit clocks
  // Every gate is also enabled while the core is in reset. A unit behind a
  // closed gate sees no clock edge, and in RTL simulation its flip-flops keep
  // their start state through rst_n when the synchronized reset starts low
  // and so never falls.
  logic             samples_request;
  logic             seq_request;
  logic             enable_samples;
  logic             enable_basis;
  logic             enable_fft;
  logic             enable_delay;
  logic             enable_coef;
  logic [LANES-1:0] enable_lane;
  logic             coef_wr_en;
  logic             samples_clk;
  logic             seq_clk;
  logic             basis_clk;
  logic             fft_clk;
  logic             delay_clk;
  logic             coef_clk;

  aec_clock_gate gate_samples (
    .clk         (clk),
    .enable      (samples_request | enable_samples | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  aec_clock_gate gate_seq (
    .clk         (clk),
    .enable      (seq_request | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  aec_clock_gate gate_basis (
    .clk         (clk),
    .enable      (enable_basis | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (basis_clk)
  );

  aec_clock_gate gate_fft (
    .clk         (clk),
    .enable      (enable_fft | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  aec_clock_gate gate_delay (
    .clk         (clk),
    .enable      (enable_delay | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  aec_clock_gate gate_coef (
    .clk         (clk),
    .enable      (enable_coef | coef_wr_en | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // APB slave and register file
  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        adapt_en;
  logic        clear_request;
  logic        clear_done;
  logic [3:0]  mu_w;
  logic [3:0]  mu_coef;
  logic [31:0] delta;
  logic [31:0] coef_delta;
  logic [2:0]  coef_wr_index;
  logic [15:0] coef_wr_data;
  logic [63:0] coef_a2;
  logic [63:0] coef_a3;
  logic        status_ready;
  logic        status_busy;
  logic        status_bist;
  logic        overrun;
  logic        late;
  logic [31:0] block_count;
  logic [31:0] sample_count;

  aec_apb u_apb (
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .core_rst_n (core_rst_n),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata)
  );

  aec_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .adapt_en      (adapt_en),
    .clear_request (clear_request),
    .clear_done    (clear_done),
    .mu_w          (mu_w),
    .mu_coef       (mu_coef),
    .delta         (delta),
    .coef_delta    (coef_delta),
    .coef_wr_en    (coef_wr_en),
    .coef_wr_index (coef_wr_index),
    .coef_wr_data  (coef_wr_data),
    .coef_a2       (coef_a2),
    .coef_a3       (coef_a3),
    .status_ready  (status_ready),
    .status_busy   (status_busy),
    .status_bist   (status_bist),
    .overrun       (overrun),
    .late          (late),
    .block_count   (block_count),
    .sample_count  (sample_count)
  );

  // TAP and memory BIST
  logic        start_toggle;
  logic [25:0] bist_status;
  logic        bist_request;
  logic        bist_grant;
  logic        bist_end;
  logic        bist_en;
  logic        bist_rd;
  logic        bist_wr;
  logic [8:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [23:0] bist_fail;

  aec_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .start_toggle (start_toggle),
    .bist_status  (bist_status)
  );

  aec_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .trst_n       (trst_n),
    .start_toggle (start_toggle),
    .bist_request (bist_request),
    .bist_grant   (bist_grant),
    .bist_end     (bist_end),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .bist_status  (bist_status)
  );

  // Sequencer
  logic                       block_adapt_en;
  logic                       accept;
  logic                       restart;
  logic                       block_start;
  logic                       block_end;
  logic                       win_req;
  logic [5:0]                 win_pair;
  logic                       win_ready;
  logic                       win_valid;
  logic [15:0]                win_x0;
  logic [15:0]                win_x1;
  logic                       est_req;
  logic [5:0]                 est_index;
  logic                       est_half;
  logic [19:0]                est_re;
  logic [19:0]                est_im;
  logic                       est_ready;
  logic                       est_done;
  logic                       err_req;
  logic [1:0]                 err_channel;
  logic [5:0]                 err_index;
  logic                       err_ready;
  logic                       err_valid;
  logic [15:0]                err_value;
  logic                       clear_en;
  logic                       clear_samples;
  logic [8:0]                 clear_addr;
  logic                       coef_clear;
  logic                       basis_valid;
  logic [31:0]                basis_x1;
  logic [31:0]                basis_x2;
  logic [31:0]                basis_x3;
  logic                       fft_start;
  logic                       fft_bank;
  logic                       fft_inverse;
  logic                       fft_scaled;
  logic                       fft_busy;
  logic                       fft_done;
  logic [1:0]                 ld_en;
  logic                       ld_bank;
  logic [6:0]                 ld_index;
  logic [19:0]                ld_re0;
  logic [19:0]                ld_re1;
  logic [1:0]                 sw_en;
  logic [1:0][5:0]            sw_bin;
  logic [1:0]                 sw_add;
  logic [1:0]                 sw_a_en;
  logic [1:0][19:0]           sw_a_re;
  logic [1:0][19:0]           sw_a_im;
  logic [1:0]                 sw_b_en;
  logic [1:0][19:0]           sw_b_re;
  logic [1:0][19:0]           sw_b_im;
  logic                       rd_en;
  logic                       rd_bank;
  logic                       rd_spectrum;
  logic [6:0]                 rd_index;
  logic                       rd_valid;
  logic [19:0]                rd_re0;
  logic [19:0]                rd_im0;
  logic [19:0]                rd_re1;
  logic [19:0]                rd_im1;
  logic                       step_valid;
  logic [LANES-1:0]           step_lane;
  logic [2:0]                 step_mode;
  logic                       step_select;
  logic [4:0]                 step_part;
  logic [4:0]                 step_slot;
  logic [5:0]                 step_bin;
  logic                       step_first;
  logic                       step_last;
  logic                       coef_load;
  logic [LANES-1:0]           y_valid;
  logic [LANES-1:0][5:0]      y_bin;
  logic [LANES-1:0][19:0]     y_re;
  logic [LANES-1:0][19:0]     y_im;
  logic [LANES-1:0]           lane_ready;
  logic [LANES-1:0]           lane_writeback_busy;
  logic [LANES-1:0]           e_valid;
  logic [LANES-1:0]           cw_valid;
  logic [4:0]                 cw_part;
  logic [5:0]                 cw_bin;
  logic                       cw_select;
  logic [19:0]                word_re;
  logic [19:0]                word_im;
  logic                       dw_valid;
  logic [1:0]                 dw_term;
  logic [4:0]                 dw_slot;
  logic [5:0]                 dw_bin;
  logic                       acc_clear;
  logic                       term_valid;
  logic [19:0]                term_re;
  logic [19:0]                term_im;
  logic                       coef_err_valid;
  logic [15:0]                coef_err_value;
  logic                       step_start;
  logic [1:0]                 step_channel;
  logic                       step_busy;

  aec_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                 (seq_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .clock_request       (seq_request),
    .enable_samples      (enable_samples),
    .enable_basis        (enable_basis),
    .enable_fft          (enable_fft),
    .enable_delay        (enable_delay),
    .enable_coef         (enable_coef),
    .enable_lane         (enable_lane),
    .adapt_en            (adapt_en),
    .clear_request       (clear_request),
    .clear_done          (clear_done),
    .status_ready        (status_ready),
    .status_busy         (status_busy),
    .status_bist         (status_bist),
    .overrun             (overrun),
    .block_count         (block_count),
    .block_adapt_en      (block_adapt_en),
    .bist_request        (bist_request),
    .bist_grant          (bist_grant),
    .bist_end            (bist_end),
    .accept              (accept),
    .restart             (restart),
    .block_start         (block_start),
    .block_end           (block_end),
    .win_req             (win_req),
    .win_pair            (win_pair),
    .win_ready           (win_ready),
    .est_req             (est_req),
    .est_index           (est_index),
    .est_half            (est_half),
    .est_re              (est_re),
    .est_im              (est_im),
    .est_ready           (est_ready),
    .est_done            (est_done),
    .err_req             (err_req),
    .err_channel         (err_channel),
    .err_index           (err_index),
    .err_ready           (err_ready),
    .err_valid           (err_valid),
    .err_value           (err_value),
    .clear_en            (clear_en),
    .clear_samples       (clear_samples),
    .clear_addr          (clear_addr),
    .coef_clear          (coef_clear),
    .basis_valid         (basis_valid),
    .basis_x1            (basis_x1),
    .basis_x2            (basis_x2),
    .basis_x3            (basis_x3),
    .fft_start           (fft_start),
    .fft_bank            (fft_bank),
    .fft_inverse         (fft_inverse),
    .fft_scaled          (fft_scaled),
    .fft_done            (fft_done),
    .ld_en               (ld_en),
    .ld_bank             (ld_bank),
    .ld_index            (ld_index),
    .ld_re0              (ld_re0),
    .ld_re1              (ld_re1),
    .sw_en               (sw_en),
    .sw_bin              (sw_bin),
    .sw_add              (sw_add),
    .sw_a_en             (sw_a_en),
    .sw_a_re             (sw_a_re),
    .sw_a_im             (sw_a_im),
    .sw_b_en             (sw_b_en),
    .sw_b_re             (sw_b_re),
    .sw_b_im             (sw_b_im),
    .rd_en               (rd_en),
    .rd_bank             (rd_bank),
    .rd_spectrum         (rd_spectrum),
    .rd_index            (rd_index),
    .rd_valid            (rd_valid),
    .rd_re0              (rd_re0),
    .rd_im0              (rd_im0),
    .rd_re1              (rd_re1),
    .rd_im1              (rd_im1),
    .step_valid          (step_valid),
    .step_lane           (step_lane),
    .step_mode           (step_mode),
    .step_select         (step_select),
    .step_part           (step_part),
    .step_slot           (step_slot),
    .step_bin            (step_bin),
    .step_first          (step_first),
    .step_last           (step_last),
    .coef_load           (coef_load),
    .y_valid             (y_valid),
    .y_bin               (y_bin),
    .y_re                (y_re),
    .y_im                (y_im),
    .lane_ready          (lane_ready),
    .lane_writeback_busy (lane_writeback_busy),
    .e_valid             (e_valid),
    .cw_valid            (cw_valid),
    .cw_part             (cw_part),
    .cw_bin              (cw_bin),
    .cw_select           (cw_select),
    .word_re             (word_re),
    .word_im             (word_im),
    .dw_valid            (dw_valid),
    .dw_term             (dw_term),
    .dw_slot             (dw_slot),
    .dw_bin              (dw_bin),
    .acc_clear           (acc_clear),
    .term_valid          (term_valid),
    .term_re             (term_re),
    .term_im             (term_im),
    .coef_err_valid      (coef_err_valid),
    .coef_err_value      (coef_err_value),
    .step_start          (step_start),
    .step_channel        (step_channel),
    .step_busy           (step_busy)
  );

  // Sample interface
  aec_samples u_samples (
    .clk           (samples_clk),
    .free_clk      (clk),
    .rst_n         (core_rst_n),
    .clock_request (samples_request),
    .in_ref        (in_ref),
    .in_mic        (in_mic),
    .in_strobe     (in_strobe),
    .out_cancel    (out_cancel),
    .out_estimate  (out_estimate),
    .out_strobe    (out_strobe),
    .accept        (accept),
    .restart       (restart),
    .block_start   (block_start),
    .block_end     (block_end),
    .sample_count  (sample_count),
    .win_req       (win_req),
    .win_pair      (win_pair),
    .win_ready     (win_ready),
    .win_valid     (win_valid),
    .win_x0        (win_x0),
    .win_x1        (win_x1),
    .est_req       (est_req),
    .est_index     (est_index),
    .est_half      (est_half),
    .est_re        (est_re),
    .est_im        (est_im),
    .est_ready     (est_ready),
    .est_done      (est_done),
    .err_req       (err_req),
    .err_channel   (err_channel),
    .err_index     (err_index),
    .err_ready     (err_ready),
    .err_valid     (err_valid),
    .err_value     (err_value),
    .late          (late),
    .clear_en      (clear_samples),
    .clear_addr    (clear_addr),
    .bist_en       (bist_en),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[23:22])
  );

  // Basis generator
  aec_basis u_basis (
    .clk       (basis_clk),
    .rst_n     (core_rst_n),
    .in_valid  (win_valid),
    .in_x0     (win_x0),
    .in_x1     (win_x1),
    .out_valid (basis_valid),
    .out_x1    (basis_x1),
    .out_x2    (basis_x2),
    .out_x3    (basis_x3)
  );

  // Transform engine
  aec_fft u_fft (
    .clk         (fft_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_start   (fft_start),
    .cmd_bank    (fft_bank),
    .cmd_inverse (fft_inverse),
    .cmd_scaled  (fft_scaled),
    .busy        (fft_busy),
    .done        (fft_done),
    .ld_en       (ld_en),
    .ld_bank     (ld_bank),
    .ld_index    (ld_index),
    .ld_re0      (ld_re0),
    .ld_re1      (ld_re1),
    .sw_en       (sw_en),
    .sw_bin      (sw_bin),
    .sw_add      (sw_add),
    .sw_a_en     (sw_a_en),
    .sw_a_re     (sw_a_re),
    .sw_a_im     (sw_a_im),
    .sw_b_en     (sw_b_en),
    .sw_b_re     (sw_b_re),
    .sw_b_im     (sw_b_im),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_spectrum (rd_spectrum),
    .rd_index    (rd_index),
    .rd_valid    (rd_valid),
    .rd_re0      (rd_re0),
    .rd_im0      (rd_im0),
    .rd_re1      (rd_re1),
    .rd_im1      (rd_im1)
  );

  // Delay lines
  logic        bc_valid;
  logic [15:0] bc_x1_re;
  logic [15:0] bc_x1_im;
  logic [15:0] bc_x2_re;
  logic [15:0] bc_x2_im;
  logic [15:0] bc_x3_re;
  logic [15:0] bc_x3_im;

  aec_delay u_delay (
    .clk          (delay_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dw_valid     (dw_valid),
    .dw_term      (dw_term),
    .dw_slot      (dw_slot),
    .dw_bin       (dw_bin),
    .dw_re        (word_re),
    .dw_im        (word_im),
    .step_valid   (step_valid),
    .step_mode    (step_mode),
    .step_slot    (step_slot),
    .step_bin     (step_bin),
    .bc_valid     (bc_valid),
    .bc_x1_re     (bc_x1_re),
    .bc_x1_im     (bc_x1_im),
    .bc_x2_re     (bc_x2_re),
    .bc_x2_im     (bc_x2_im),
    .bc_x3_re     (bc_x3_re),
    .bc_x3_im     (bc_x3_im),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[21:16])
  );

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;

    aec_clock_gate gate_lane (
      .clk         (clk),
      .enable      (enable_lane[l] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    aec_lane #(
      .LANE     (l),
      .CHANNELS (CHANNELS_PER_LANE)
    ) u_lane (
      .clk            (lane_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .step_valid     (step_valid),
      .step_lane      (step_lane),
      .step_mode      (step_mode),
      .step_select    (step_select),
      .step_part      (step_part),
      .step_bin       (step_bin),
      .step_first     (step_first),
      .step_last      (step_last),
      .bc_valid       (bc_valid),
      .bc_x1_re       (bc_x1_re),
      .bc_x1_im       (bc_x1_im),
      .bc_x2_re       (bc_x2_re),
      .bc_x2_im       (bc_x2_im),
      .bc_x3_re       (bc_x3_re),
      .bc_x3_im       (bc_x3_im),
      .coef_load      (coef_load),
      .coef_a2        (coef_a2),
      .coef_a3        (coef_a3),
      .mu_w           (mu_w),
      .delta          (delta),
      .adapt_en       (block_adapt_en),
      .y_valid        (y_valid[l]),
      .y_bin          (y_bin[l]),
      .y_re           (y_re[l]),
      .y_im           (y_im[l]),
      .e_valid        (e_valid[l]),
      .e_re           (word_re),
      .e_im           (word_im),
      .cw_valid       (cw_valid[l]),
      .cw_part        (cw_part),
      .cw_bin         (cw_bin),
      .cw_select      (cw_select),
      .cw_re          (word_re),
      .cw_im          (word_im),
      .ready          (lane_ready[l]),
      .writeback_busy (lane_writeback_busy[l]),
      .clear_en       (clear_en),
      .clear_addr     (clear_addr),
      .bist_en        (bist_en),
      .bist_rd        (bist_rd),
      .bist_wr        (bist_wr),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_check     (bist_check),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[4 * CHANNELS_PER_LANE * l +: 4 * CHANNELS_PER_LANE])
    );
  end

  // Coefficient update
  aec_coef u_coef (
    .clk          (coef_clk),
    .rst_n        (core_rst_n),
    .acc_clear    (acc_clear),
    .term_valid   (term_valid),
    .term_re      (term_re),
    .term_im      (term_im),
    .err_valid    (coef_err_valid),
    .err_value    (coef_err_value),
    .step_start   (step_start),
    .step_channel (step_channel),
    .step_busy    (step_busy),
    .mu_coef      (mu_coef),
    .coef_delta   (coef_delta),
    .clear        (coef_clear),
    .wr_en        (coef_wr_en),
    .wr_index     (coef_wr_index),
    .wr_data      (coef_wr_data),
    .a2           (coef_a2),
    .a3           (coef_a3)
  );

endmodule
