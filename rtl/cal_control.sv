// Calibration run control

module cal_control
  import demod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // carrier state and requests
  input  logic                     both_valid,
  input  logic                     link_restart,
  input  logic                     cal_valid,
  input  logic                     cal_start,
  input  logic                     mark_calibrated,
  input  logic                     setting_written,

  // capture and correlator
  output logic                     record_start,
  input  logic                     recording,
  input  logic                     capture_gap,
  input  logic                     capture_done,
  output logic                     correlate_start,
  input  logic                     correlate_done,
  input  logic                     correlate_success,
  input  logic signed [3:0]        correlate_lag,
  input  logic [31:0]              correlate_estimate,
  output logic                     abort,

  // refresh and status
  output logic                     after_records,
  output logic                     refresh,
  output logic                     calibrated,
  output logic                     cal_busy,
  output logic                     cal_aborted,
  output logic                     cal_failed,
  output logic [7:0]               peak_lag,
  output logic [31:0]              peak_estimate,
  output logic                     ignored
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    CORRELATE
  } state_t;

  state_t     state;
  logic [6:0] settle_count;
  logic       settled;
  logic       recorded;
  logic       broken;
  logic       both_valid_q;
  logic       link_lost;
  logic       accepted;
  logic       passed;
  logic       failed;

  assign cal_busy = state != IDLE;
  assign accepted = cal_start & ~cal_busy;
  assign settled = settle_count == 7'(CAL_SETTLE);
  assign link_lost = link_restart | (both_valid_q & ~both_valid);

  // start the records at the first valid composite once the carriers have settled
  assign record_start = (state == SETTLE) & settled & both_valid & ~link_restart & cal_valid;

  // A gap in the composite, or a write of a setting that acted at the edge
  // of a record cycle, breaks the records. The write flag is registered, so
  // it is matched against the record cycle before.
  assign broken = capture_gap | (recorded & setting_written);

  // a restart, a lost carrier or broken records stop a capture or a correlation
  assign abort = ((state == CAPTURE) | (state == CORRELATE)) & (link_restart | ~both_valid | broken);
  assign passed = (state == CORRELATE) & ~abort & correlate_done & correlate_success;
  assign failed = (state == CORRELATE) & ~abort & correlate_done & ~correlate_success;

  // run sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      correlate_start <= 1'b0;
      recorded <= 1'b0;
    end else begin
      correlate_start <= 1'b0;
      recorded <= recording;
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (cal_start) begin
              state <= SETTLE;
            end
          end
          SETTLE: begin
            if (record_start) begin
              state <= CAPTURE;
            end
          end
          CAPTURE: begin
            if (capture_done) begin
              state <= CORRELATE;
              correlate_start <= 1'b1;
            end
          end
          default: begin
            if (correlate_done) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // count consecutive cycles with both carriers valid, holding at the settle
  always_ff @(posedge clk) begin
    if (state != SETTLE || !both_valid || link_restart) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  // writes from the cycle after the records up to the refresh edge win over the refresh
  assign after_records = ((state == CAPTURE) & capture_done) | (state == CORRELATE) | refresh;

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      both_valid_q <= 1'b0;
      calibrated <= 1'b0;
      cal_aborted <= 1'b0;
      cal_failed <= 1'b0;
      refresh <= 1'b0;
      ignored <= 1'b0;
    end else begin
      both_valid_q <= both_valid;
      if (link_lost || abort) begin
        calibrated <= 1'b0;
      end else if (passed || mark_calibrated) begin
        calibrated <= 1'b1;
      end else if (failed) begin
        calibrated <= 1'b0;
      end
      if (accepted) begin
        cal_aborted <= 1'b0;
      end else if (abort) begin
        cal_aborted <= 1'b1;
      end
      if (accepted) begin
        cal_failed <= 1'b0;
      end else if (failed) begin
        cal_failed <= 1'b1;
      end
      refresh <= passed;
      ignored <= cal_start & cal_busy;
    end
  end

  // result of the last completed correlation
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_lag <= '0;
      peak_estimate <= '0;
    end else if (passed || failed) begin
      peak_lag <= 8'(correlate_lag);
      peak_estimate <= correlate_estimate;
    end
  end

endmodule
