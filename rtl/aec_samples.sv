// Rawson-AEC sample interface

module aec_samples (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  output logic        clock_request,

  input  logic [15:0] in_ref,
  input  logic [63:0] in_mic,
  input  logic        in_strobe,

  output logic [63:0] out_cancel,
  output logic [63:0] out_estimate,
  output logic        out_strobe,

  input  logic        accept,
  input  logic        restart,
  input  logic        block_start,
  output logic        block_end,
  output logic [31:0] sample_count,

  input  logic        win_req,
  input  logic [5:0]  win_pair,
  output logic        win_ready,
  output logic        win_valid,
  output logic [15:0] win_x0,
  output logic [15:0] win_x1,

  input  logic        est_req,
  input  logic [5:0]  est_index,
  input  logic        est_half,
  input  logic [19:0] est_re,
  input  logic [19:0] est_im,
  output logic        est_ready,
  input  logic        est_done,

  input  logic        err_req,
  input  logic [1:0]  err_channel,
  input  logic [5:0]  err_index,
  output logic        err_ready,
  output logic        err_valid,
  output logic [15:0] err_value,

  output logic        late,

  input  logic        clear_en,
  input  logic [8:0]  clear_addr,

  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -21'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] difference16(input logic [15:0] minuend, input logic [15:0] subtrahend);
    difference16 = saturate16(21'(signed'(minuend)) - 21'(signed'(subtrahend)));
  endfunction

  // Capture the west inputs
  // These registers run on the free clock, because the strobe that wakes the
  // unit clock is itself one of them.
  logic        capture_strobe;
  logic [15:0] capture_ref;
  logic [63:0] capture_mic;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_strobe <= 1'b0;
    end else begin
      capture_strobe <= in_strobe;
    end
  end

  always_ff @(posedge free_clk) begin
    if (in_strobe) begin
      capture_ref <= in_ref;
      capture_mic <= in_mic;
    end
  end

  // Carry the sample to the middle of the die
  logic        middle_strobe;
  logic [15:0] middle_ref;
  logic [63:0] middle_mic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_strobe <= 1'b0;
    end else begin
      middle_strobe <= capture_strobe & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_strobe) begin
      middle_ref <= capture_ref;
      middle_mic <= capture_mic;
    end
  end

  // Step through the accesses of one strobe
  // The middle register and stage 0 read sample n - 66, channels 0 and 1 first.
  // Stages 1 and 2 write sample n, stages 2 and 3 take the read data, and
  // stage 4 loads the east registers, 8 cycles after the strobe.
  logic [4:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], middle_strobe};
    end
  end

  // Ring positions
  logic [6:0]  write_position;
  logic [6:0]  read_position;
  logic [6:0]  estimate_position;
  logic        warm;
  logic        output_mute;
  logic [1:0]  fill_block_mod3;
  logic        fill_block_odd;
  logic        block_odd;
  logic [6:0]  block_estimate_base;
  logic        estimate_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 7'd0;
      read_position <= 7'd62;
      estimate_position <= 7'd30;
      sample_count <= '0;
      warm <= 1'b0;
      output_mute <= 1'b1;
    end else if (restart) begin
      write_position <= 7'd0;
      read_position <= 7'd62;
      estimate_position <= 7'd30;
      sample_count <= '0;
      warm <= 1'b0;
      output_mute <= 1'b1;
    end else if (stage[2]) begin
      write_position <= write_position + 7'd1;
      read_position <= read_position + 7'd1;
      estimate_position <= estimate_position == 7'd95 ? 7'd0 : estimate_position + 7'd1;
      sample_count <= sample_count + 32'd1;
      output_mute <= !warm;
      if (sample_count[6:0] == 7'd65) begin
        warm <= 1'b1;
      end
    end
  end

  // Track the block that fills and the block that the sequencer works on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_block_mod3 <= 2'd0;
      fill_block_odd <= 1'b0;
      block_odd <= 1'b0;
      block_estimate_base <= 7'd0;
    end else if (restart) begin
      fill_block_mod3 <= 2'd0;
      fill_block_odd <= 1'b0;
      block_odd <= 1'b0;
      block_estimate_base <= 7'd0;
    end else begin
      if (stage[3] && write_position[5:0] == 6'd0) begin
        fill_block_mod3 <= fill_block_mod3 == 2'd2 ? 2'd0 : fill_block_mod3 + 2'd1;
        fill_block_odd <= !fill_block_odd;
      end
      if (block_start) begin
        block_odd <= !fill_block_odd;
        case (fill_block_mod3)
          2'd0:    block_estimate_base <= 7'd32;
          2'd1:    block_estimate_base <= 7'd0;
          default: block_estimate_base <= 7'd64;
        endcase
      end
    end
  end

  // Signal the end of a block and an estimate that came too late
  // The two strobes after a block ends still carry the block before it, so
  // the pending estimates count from the third one on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
      late <= 1'b0;
      estimate_pending <= 1'b0;
    end else begin
      block_end <= stage[3] && write_position[5:0] == 6'd0;
      late <= stage[0] && warm && estimate_pending && read_position[5:0] < 6'd62;
      if (restart) begin
        estimate_pending <= 1'b0;
      end else if (block_end) begin
        estimate_pending <= 1'b1;
      end else if (est_done) begin
        estimate_pending <= 1'b0;
      end
    end
  end

  // Grant the sequencer's requests around the strobe's accesses
  logic mic_taken;
  logic ref_taken;
  logic err_take;
  logic est_take;
  logic win_take;

  assign mic_taken = middle_strobe | stage[0] | stage[1] | stage[2] | clear_en;
  assign ref_taken = middle_strobe | stage[0] | stage[1] | clear_en;
  assign err_ready = !mic_taken && !ref_taken;
  assign est_ready = !ref_taken && !err_req;
  assign win_ready = !ref_taken && !err_req && !est_req;
  assign err_take = err_req && err_ready;
  assign est_take = est_req && est_ready;
  assign win_take = win_req && win_ready;

  // Address the estimate ring for the sequencer
  logic [6:0] request_index;
  logic [7:0] request_sum;
  logic [6:0] request_estimate;

  always_comb begin
    request_index = err_req ? {1'b0, err_index} : {1'b0, est_index};
    request_sum = {1'b0, block_estimate_base} + {1'b0, request_index};
    request_estimate = request_sum >= 8'd96 ? 7'(request_sum - 8'd96) : request_sum[6:0];
  end

  // Load the port registers
  logic        mic_rd;
  logic        mic_wr;
  logic [7:0]  mic_addr;
  logic [31:0] mic_wdata;
  logic        ref_rd;
  logic        ref_wr;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mic_rd <= 1'b0;
      mic_wr <= 1'b0;
      ref_rd <= 1'b0;
      ref_wr <= 1'b0;
    end else begin
      mic_rd <= (middle_strobe | stage[0] | err_take) & !clear_en;
      mic_wr <= stage[1] | stage[2] | (clear_en & !clear_addr[8]);
      ref_rd <= (middle_strobe | stage[0] | err_take | win_take) & !clear_en;
      ref_wr <= stage[1] | est_take | (clear_en & !clear_addr[8]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_en) begin
      mic_addr <= clear_addr[7:0];
      mic_wdata <= '0;
    end else if (middle_strobe | stage[0]) begin
      mic_addr <= {read_position, stage[0]};
    end else if (stage[1] | stage[2]) begin
      mic_addr <= {write_position, stage[2]};
      mic_wdata <= stage[2] ? middle_mic[63:32] : middle_mic[31:0];
    end else if (err_req) begin
      mic_addr <= {block_odd, err_index, err_channel[1]};
    end

    if (clear_en) begin
      ref_addr <= clear_addr[7:0];
      ref_wdata <= '0;
      ref_mask <= '1;
    end else if (middle_strobe | stage[0]) begin
      ref_addr <= 8'd64 + {estimate_position, stage[0]};
    end else if (stage[1]) begin
      ref_addr <= {2'b00, write_position[6:1]};
      ref_wdata <= {middle_ref, middle_ref};
      ref_mask <= write_position[0] ? 32'hffff0000 : 32'h0000ffff;
    end else if (err_req) begin
      ref_addr <= 8'd64 + {request_estimate, err_channel[1]};
    end else if (est_req) begin
      ref_addr <= 8'd64 + {request_estimate, est_half};
      ref_wdata <= {saturate16(21'(signed'(est_im))), saturate16(21'(signed'(est_re)))};
      ref_mask <= '1;
    end else begin
      ref_addr <= {2'b00, win_pair[5] ^ !block_odd, win_pair[4:0]};
    end
  end

  // Sample SRAMs
  logic [31:0] mic_rd_data;
  logic [31:0] ref_rd_data;

  aec_sram_256x32 u_mic_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (mic_rd),
    .rd_addr      (mic_addr),
    .wr_en        (mic_wr),
    .wr_addr      (mic_addr),
    .wr_data      (mic_wdata),
    .wr_mask      ({32{1'b1}}),
    .rd_data      (mic_rd_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  aec_sram_256x32 u_ref_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (ref_rd),
    .rd_addr      (ref_addr),
    .wr_en        (ref_wr),
    .wr_addr      (ref_addr),
    .wr_data      (ref_wdata),
    .wr_mask      (ref_mask),
    .rd_data      (ref_rd_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // Follow the sequencer's reads to their data
  logic [2:0] win_pending;
  logic [2:0] err_pending;
  logic [2:0] err_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pending <= '0;
      err_pending <= '0;
    end else begin
      win_pending <= {win_pending[1:0], win_take & !clear_en};
      err_pending <= {err_pending[1:0], err_take & !clear_en};
    end
  end

  always_ff @(posedge clk) begin
    err_upper <= {err_upper[1:0], err_channel[0]};
  end

  // Return the window pair and the error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      win_valid <= win_pending[2];
      err_valid <= err_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    if (win_pending[2]) begin
      win_x0 <= ref_rd_data[15:0];
      win_x1 <= ref_rd_data[31:16];
    end
    if (err_pending[2]) begin
      err_value <= err_upper[2] ? difference16(mic_rd_data[31:16], ref_rd_data[31:16])
                                : difference16(mic_rd_data[15:0], ref_rd_data[15:0]);
    end
  end

  // Form the outgoing sample, channels 0 and 1 first
  logic [63:0] result_cancel;
  logic [63:0] result_estimate;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      result_cancel[31:0] <= {difference16(mic_rd_data[31:16], ref_rd_data[31:16]),
                              difference16(mic_rd_data[15:0], ref_rd_data[15:0])};
      result_estimate[31:0] <= ref_rd_data;
    end
    if (stage[3]) begin
      result_cancel[63:32] <= {difference16(mic_rd_data[31:16], ref_rd_data[31:16]),
                               difference16(mic_rd_data[15:0], ref_rd_data[15:0])};
      result_estimate[63:32] <= ref_rd_data;
    end
  end

  // Drive the east outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_strobe <= 1'b0;
      out_cancel <= '0;
      out_estimate <= '0;
    end else begin
      out_strobe <= stage[4];
      if (stage[4]) begin
        out_cancel <= output_mute ? '0 : result_cancel;
        out_estimate <= output_mute ? '0 : result_estimate;
      end
    end
  end

  // Keep the unit clock running while anything is under way
  assign clock_request = capture_strobe | middle_strobe | (|stage) | out_strobe | block_end | late
                         | win_req | est_req | err_req | (|win_pending) | (|err_pending) | win_valid | err_valid
                         | mic_rd | mic_wr | ref_rd | ref_wr
                         | restart | block_start | est_done | clear_en
                         | bist_en | bist_rd | bist_wr | bist_check | bist_clear;

endmodule
