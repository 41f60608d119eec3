// Calibration run control

module cal_control
  import demod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // carrier state and requests
  input  logic                     both_valid,
  input  logic                     link_restart,
  input  logic                     cal_start,
  input  logic                     mark_calibrated,

  // capture and correlator
  output logic                     capture_start,
  input  logic                     capture_done,
  output logic                     correlate_start,
  input  logic                     correlate_done,
  input  logic                     correlate_success,
  input  logic signed [3:0]        correlate_lag,
  input  logic [31:0]              correlate_estimate,
  output logic                     abort,

  // refresh and status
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
  logic       both_valid_q;
  logic       link_lost;
  logic       accepted;
  logic       passed;
  logic       failed;

  assign cal_busy = state != IDLE;
  assign accepted = cal_start & ~cal_busy;
  assign settled = both_valid & ~link_restart & (settle_count == 7'(CAL_SETTLE - 1));
  assign link_lost = link_restart | (both_valid_q & ~both_valid);

  // a restart or a lost carrier stops a capture or a correlation
  assign abort = ((state == CAPTURE) | (state == CORRELATE)) & (link_restart | ~both_valid);
  assign passed = (state == CORRELATE) & ~abort & correlate_done & correlate_success;
  assign failed = (state == CORRELATE) & ~abort & correlate_done & ~correlate_success;

  // run sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      capture_start <= 1'b0;
      correlate_start <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      correlate_start <= 1'b0;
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
            if (settled) begin
              state <= CAPTURE;
              capture_start <= 1'b1;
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

  // count consecutive cycles with both carriers valid
  always_ff @(posedge clk) begin
    if (state != SETTLE || !both_valid || link_restart) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 7'd1;
    end
  end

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
