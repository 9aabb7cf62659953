// Rawson-AEC memory BIST

module aec_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trst_n,
  input  logic        start_toggle,
  output logic        bist_request,
  input  logic        bist_grant,
  output logic        bist_end,
  output logic        bist_en,
  output logic        bist_rd,
  output logic        bist_wr,
  output logic [8:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [23:0] bist_fail,
  output logic [25:0] bist_status
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    ENABLE  = 3'd1,
    MARCH   = 3'd2,
    DRAIN   = 3'd3,
    DISABLE = 3'd4,
    FINISH  = 3'd5,
    REPORT  = 3'd6
  } bist_state_t;

  logic        tap_up;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        toggle_change;
  logic [2:0]  settle;
  bist_state_t state;
  logic        hold;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;
  logic        descending;
  logic        pair;
  logic        op_read;
  logic        op_write;
  logic        write_value;
  logic        last_address;
  logic        last_op;
  logic        read_d1;
  logic        expect_q;
  logic        read_value;
  logic        done;
  logic        running;
  logic [23:0] fail;

  // Synchronize the TAP reset state and the start toggle
  aec_sync u_tap_state (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trst_n),
    .q     (tap_up)
  );

  aec_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (toggle_sync)
  );

  // Turn a toggle into one start
  // The settle flops let the synchronizers refill after a core reset, so a
  // toggle left from before the reset starts nothing. The change is held one
  // more cycle before it counts, so that a TAP reset, which clears the toggle,
  // is always seen first and drops the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle        <= 3'b000;
      toggle_seen   <= 1'b0;
      toggle_change <= 1'b0;
    end else begin
      settle        <= {settle[1:0], 1'b1};
      toggle_seen   <= toggle_sync;
      toggle_change <= settle[2] & (toggle_sync ^ toggle_seen);
    end
  end

  // Hold the request until the sequencer grants it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (bist_grant || !tap_up) begin
      bist_request <= 1'b0;
    end else if (toggle_change && state == IDLE) begin
      bist_request <= 1'b1;
    end
  end

  // Clock the March engine only during a run
  // The engine and the bus leave IDLE on bist_grant. hold is 1 only in the
  // first IDLE cycle after a run, which clears the engine and reports the
  // run.
  logic engine_clk;

  aec_clock_gate gate_engine (
    .clk         (clk),
    .enable      ((state != IDLE) | hold | bist_grant | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Decode the March C- elements
  // Elements 1 to 4 take a read and a write at each address, elements 0 and
  // 5 one access. Elements 3 and 4 run down the addresses.
  assign pair         = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign op_read      = (element == 3'd5) || (pair && !second);
  assign op_write     = (element == 3'd0) || (pair && second);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_op      = last_address && (second || !pair);

  // Step through the test
  // ENABLE and DISABLE take two cycles each, so that every macro is idle in
  // the cycle before A_BIST_EN changes, in the first cycle with the new value
  // and in the cycle after it. REPORT takes two cycles as well: the wrappers
  // set the fail flags of the last checks at the end of FINISH, and the run
  // report takes them at the end of REPORT's first cycle, two cycles before
  // DONE rises.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      hold    <= 1'b0;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hold    <= 1'b0;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
          if (bist_grant) begin
            state <= ENABLE;
          end
        end
        ENABLE: begin
          hold <= 1'b1;
          if (hold) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          hold <= 1'b0;
          if (pair) begin
            second <= ~second;
          end
          if (last_op) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            if (element == 3'd5) begin
              state <= DRAIN;
            end
          end else if (second || !pair) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end
        DRAIN: begin
          state <= DISABLE;
        end
        DISABLE: begin
          hold <= 1'b1;
          if (hold) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          hold  <= 1'b0;
          state <= REPORT;
        end
        REPORT: begin
          hold <= 1'b1;
          if (hold) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the BIST bus
  // A read is checked two cycles later, where the bus carries its expected
  // value on the pattern line. Writes never fall on a check cycle.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_rd      <= 1'b0;
      bist_wr      <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= 1'b0;
      bist_check   <= 1'b0;
      bist_clear   <= 1'b0;
      read_d1      <= 1'b0;
      expect_q     <= 1'b0;
    end else begin
      bist_en      <= (state == ENABLE) || (state == MARCH) || (state == DRAIN);
      bist_rd      <= (state == MARCH) && op_read;
      bist_wr      <= (state == MARCH) && op_write;
      bist_addr    <= address;
      bist_pattern <= ((state == MARCH) && op_write) ? write_value : expect_q;
      bist_check   <= read_d1;
      bist_clear   <= (state == ENABLE) && !hold;
      read_d1      <= bist_rd;
      expect_q     <= read_value;
    end
  end

  // Report the run
  // fail copies the wrappers' flags at every engine edge and holds the whole
  // result from the end of REPORT's first cycle. DONE rises and RUNNING falls
  // at the end of the first IDLE cycle, two clk cycles later. Each bit of
  // bist_status crosses to tck through a synchronizer of its own, with at
  // most one clk period from its register, so a capture that shows DONE
  // holds every fail bit of the run.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      done     <= 1'b0;
      bist_end <= 1'b0;
      fail     <= '0;
    end else begin
      bist_end <= state == FINISH;
      fail     <= bist_fail;
      if (state == IDLE && bist_grant) begin
        running <= 1'b1;
        done    <= 1'b0;
      end else if (state == IDLE && hold) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign bist_status = {fail, running, done};

endmodule
