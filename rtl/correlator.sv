// Overlap-band correlator

module correlator
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // run control
  input  logic               start,
  input  logic               abort,
  input  logic               recording,
  input  logic [31:0]        min_peak,
  input  logic [PHASE_W-1:0] shift_a,
  input  logic [PHASE_W-1:0] shift_b,

  // sample reads, address bit 9 selecting the shift record
  output logic               a_read,
  output logic [9:0]         a_address,
  output logic               b_read,
  output logic [9:0]         b_address,
  input  logic               a_valid,
  input  logic [31:0]        a_word,
  input  logic               b_valid,
  input  logic [31:0]        b_word,

  // result
  output logic               done,
  output logic               success,
  output logic signed [3:0]  peak_lag,
  output logic [31:0]        peak_estimate,
  output logic signed [3:0]  applied_lag,
  output logic               turn_positive
);

  localparam logic signed [3:0] FIRST_LAG = 4'(CAL_LAG_MIN);
  localparam logic signed [3:0] LAST_LAG = 4'(CAL_LAG_MAX);
  localparam logic [9:0] FIRST_SAMPLE = 10'(CAL_FIRST);
  localparam logic [9:0] LAST_SAMPLE = 10'(CAL_LAST);
  localparam logic [9:0] PHASE_FIRST = 10'(CAL_PHASE_FIRST);
  localparam logic [9:0] PHASE_LAST = 10'(CAL_PHASE_LAST);

  // run state: the lag pass over the delay records, then the phase pass over
  // the shift records at the applied lag
  logic              active;
  logic              issuing;
  logic              phase_pass;
  logic              phase_start;
  logic signed [3:0] walk_lag;
  logic [9:0]        a_index;
  logic [9:0]        b_index;
  logic              first_sample;
  logic              last_sample;
  logic              final_lag;

  assign first_sample = a_index == (phase_pass ? PHASE_FIRST : FIRST_SAMPLE);
  assign last_sample = a_index == (phase_pass ? PHASE_LAST : LAST_SAMPLE);
  assign final_lag = walk_lag == LAST_LAG;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issuing <= 1'b0;
      phase_pass <= 1'b0;
    end else begin
      if (abort) begin
        active <= 1'b0;
        issuing <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        phase_pass <= 1'b0;
      end else begin
        if (done) begin
          active <= 1'b0;
        end
        if (phase_start) begin
          issuing <= 1'b1;
          phase_pass <= 1'b1;
        end else if (issuing && last_sample && (final_lag || phase_pass)) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Walk n over 8 to 1015 for each lag, with b at n + L, then m over 16 to
  // 1007 with b at m + 2L for the applied lag.
  always_ff @(posedge clk) begin
    if (start) begin
      walk_lag <= FIRST_LAG;
      a_index <= FIRST_SAMPLE;
      b_index <= FIRST_SAMPLE + 10'(FIRST_LAG);
    end else if (phase_start) begin
      a_index <= PHASE_FIRST;
      b_index <= PHASE_FIRST + (10'(applied_lag) <<< 1);
    end else if (issuing) begin
      if (last_sample) begin
        walk_lag <= walk_lag + 4'sd1;
        a_index <= FIRST_SAMPLE;
        b_index <= FIRST_SAMPLE + 10'(walk_lag) + 10'd1;
      end else begin
        a_index <= a_index + 10'd1;
        b_index <= b_index + 10'd1;
      end
    end
  end

  // read a word for each even sample, and for an odd first sample of b
  assign a_read = issuing & ~a_index[0];
  assign a_address = {phase_pass, a_index[9:1]};
  assign b_read = issuing & (~b_index[0] | first_sample);
  assign b_address = {phase_pass, b_index[9:1]};

  // sample tags, aligned to the word registers four cycles on
  logic [3:0] tag_valid;
  logic [3:0] tag_first;
  logic [3:0] tag_last;
  logic [3:0] tag_final;
  logic [3:0] tag_a_odd;
  logic [3:0] tag_b_odd;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[2:0], first_sample};
    tag_last <= {tag_last[2:0], last_sample};
    tag_final <= {tag_final[2:0], last_sample & final_lag};
    tag_a_odd <= {tag_a_odd[2:0], a_index[0]};
    tag_b_odd <= {tag_b_odd[2:0], b_index[0]};
  end

  // datapath clock, running only for a correlation
  logic correlator_clock;

  clock_gate u_correlator_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (correlator_clock)
  );

  // Take the steps' integer parts as they stand during the records, since a
  // SHIFT write after them must not reach this run. Both angles are even, so
  // the top bit of each part drops out.
  logic [PHASE_W-2:0] shift_difference;
  logic [PHASE_W-2:0] shift_b_held;

  always_ff @(posedge clk) begin
    if (recording) begin
      shift_difference <= (PHASE_W-1)'(shift_a - shift_b);
      shift_b_held <= shift_b[PHASE_W-2:0];
    end
  end

  // Turn A by theta[n] = 2n(N_A - N_B) in the lag pass, from 16(N_A - N_B)
  // at the first sample of each lag, and by alpha = 2L * N_B with the applied
  // lag in the phase pass. The angle leads its sample by one stage, for the
  // table register.
  logic [PHASE_W-1:0] peak_angle;
  logic [PHASE_W-1:0] first_angle;
  logic [PHASE_W-1:0] angle_step;
  logic [PHASE_W-1:0] angle;

  assign peak_angle = PHASE_W'(applied_lag * signed'({1'b0, shift_b_held, 1'b0}));
  assign first_angle = phase_pass ? peak_angle : {shift_difference[PHASE_W-5:0], 4'd0};
  assign angle_step = phase_pass ? '0 : {shift_difference, 1'b0};

  always_ff @(posedge correlator_clock) begin
    if (tag_first[2]) begin
      angle <= first_angle;
    end else begin
      angle <= angle + angle_step;
    end
  end

  // look up and register sine and cosine
  logic signed [TRIG_W-1:0] sine;
  logic signed [TRIG_W-1:0] cosine;
  logic signed [TRIG_W-1:0] sine_q;
  logic signed [TRIG_W-1:0] cosine_q;

  sincos_table u_table (
    .address (angle[PHASE_W-1:PHASE_W-8]),
    .sine    (sine),
    .cosine  (cosine)
  );

  always_ff @(posedge correlator_clock) begin
    sine_q <= sine;
    cosine_q <= cosine;
  end

  // hold each returned word for both its samples
  logic [31:0] a_held;
  logic [31:0] b_held;

  always_ff @(posedge correlator_clock) begin
    if (a_valid) begin
      a_held <= a_word;
    end
    if (b_valid) begin
      b_held <= b_word;
    end
  end

  // select the samples, {I, Q} each
  logic signed [7:0] a_re;
  logic signed [7:0] a_im;
  logic signed [7:0] b_re;
  logic signed [7:0] b_im;

  always_ff @(posedge correlator_clock) begin
    if (tag_a_odd[3]) begin
      a_re <= a_held[31:24];
      a_im <= a_held[23:16];
    end else begin
      a_re <= a_held[15:8];
      a_im <= a_held[7:0];
    end
    if (tag_b_odd[3]) begin
      b_re <= b_held[31:24];
      b_im <= b_held[23:16];
    end else begin
      b_re <= b_held[15:8];
      b_im <= b_held[7:0];
    end
  end

  // turn a to 9 bits, and hold b for the rotator's two stages
  logic signed [8:0] r_re;
  logic signed [8:0] r_im;
  logic signed [7:0] b_re_wait;
  logic signed [7:0] b_im_wait;
  logic signed [7:0] b_aligned_re;
  logic signed [7:0] b_aligned_im;

  rotator #(
    .IN_W      (8),
    .OUT_W     (9),
    .CONJUGATE (1'b0)
  ) u_rotator (
    .clk    (correlator_clock),
    .in_re  (a_re),
    .in_im  (a_im),
    .cosine (cosine_q),
    .sine   (sine_q),
    .out_re (r_re),
    .out_im (r_im)
  );

  always_ff @(posedge correlator_clock) begin
    b_re_wait <= b_re;
    b_im_wait <= b_im;
    b_aligned_re <= b_re_wait;
    b_aligned_im <= b_im_wait;
  end

  // multiply r by the conjugate of b, split at bit 4 of b to fit the period
  logic signed [12:0] rr_low;
  logic signed [12:0] rr_high;
  logic signed [12:0] ii_low;
  logic signed [12:0] ii_high;
  logic signed [12:0] ir_low;
  logic signed [12:0] ir_high;
  logic signed [12:0] ri_low;
  logic signed [12:0] ri_high;

  always_ff @(posedge correlator_clock) begin
    rr_low <= r_re * signed'({1'b0, b_aligned_re[3:0]});
    rr_high <= r_re * signed'(b_aligned_re[7:4]);
    ii_low <= r_im * signed'({1'b0, b_aligned_im[3:0]});
    ii_high <= r_im * signed'(b_aligned_im[7:4]);
    ir_low <= r_im * signed'({1'b0, b_aligned_re[3:0]});
    ir_high <= r_im * signed'(b_aligned_re[7:4]);
    ri_low <= r_re * signed'({1'b0, b_aligned_im[3:0]});
    ri_high <= r_re * signed'(b_aligned_im[7:4]);
  end

  logic signed [17:0] term_re;
  logic signed [17:0] term_im;

  always_ff @(posedge correlator_clock) begin
    term_re <= (18'(rr_high) <<< 4) + 18'(rr_low) + (18'(ii_high) <<< 4) + 18'(ii_low);
    term_im <= (18'(ir_high) <<< 4) + 18'(ir_low) - (18'(ri_high) <<< 4) - 18'(ri_low);
  end

  // accumulate one lag or the phase sum, restarting on its first sample
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_last;
  logic [4:0] stage_final;
  logic       sum_done;
  logic       sum_final;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage_valid <= '0;
      sum_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], tag_valid[3]};
      sum_done <= stage_valid[4] & stage_last[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3:0], tag_first[3]};
    stage_last <= {stage_last[3:0], tag_last[3]};
    stage_final <= {stage_final[3:0], tag_final[3]};
    sum_final <= stage_final[4];
  end

  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  always_ff @(posedge correlator_clock) begin
    if (stage_valid[4]) begin
      if (stage_first[4]) begin
        sum_re <= 32'(term_re);
        sum_im <= 32'(term_im);
      end else begin
        sum_re <= sum_re + 32'(term_re);
        sum_im <= sum_im + 32'(term_im);
      end
    end
  end

  // magnitude estimate of each lag, max + min / 2, taken in the one cycle the sum holds
  logic [2:0] estimate_valid;
  logic [2:0] estimate_final;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      estimate_valid <= '0;
    end else begin
      estimate_valid <= {estimate_valid[1:0], sum_done & ~phase_pass};
    end
  end

  always_ff @(posedge clk) begin
    estimate_final <= {estimate_final[1:0], sum_final};
  end

  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [31:0] estimate;

  always_ff @(posedge correlator_clock) begin
    magnitude_re <= sum_re[31] ? 32'(-sum_re) : 32'(sum_re);
    magnitude_im <= sum_im[31] ? 32'(-sum_im) : 32'(sum_im);
  end

  always_ff @(posedge correlator_clock) begin
    if (magnitude_re > magnitude_im) begin
      larger <= magnitude_re;
      smaller <= magnitude_im;
    end else begin
      larger <= magnitude_im;
      smaller <= magnitude_re;
    end
  end

  always_ff @(posedge correlator_clock) begin
    estimate <= larger + (smaller >> 1);
  end

  // Track the peak, the largest estimates more than two lags either side of
  // it, and the estimate at lag 0.
  logic signed [3:0] estimate_lag;
  logic              first_lag;
  logic signed [4:0] lag_beyond_peak;
  logic              new_peak;
  logic [31:0]       left_max;
  logic [31:0]       right_max;
  logic [31:0]       prefix_max;
  logic [31:0]       previous_estimate;
  logic [31:0]       earlier_estimate;
  logic [31:0]       zero_estimate;

  assign first_lag = estimate_lag == FIRST_LAG;
  assign lag_beyond_peak = 5'(estimate_lag) - 5'(peak_lag);
  assign new_peak = first_lag | (estimate > peak_estimate);

  always_ff @(posedge clk) begin
    if (start) begin
      estimate_lag <= FIRST_LAG;
    end else if (estimate_valid[2]) begin
      estimate_lag <= estimate_lag + 4'sd1;
    end
  end

  always_ff @(posedge correlator_clock) begin
    if (estimate_valid[2]) begin
      if (new_peak) begin
        peak_estimate <= estimate;
        peak_lag <= estimate_lag;
        left_max <= first_lag ? 32'd0 : prefix_max;
        right_max <= 32'd0;
      end else if (lag_beyond_peak > 5'sd2 && estimate > right_max) begin
        right_max <= estimate;
      end
      if (first_lag) begin
        prefix_max <= 32'd0;
        earlier_estimate <= 32'd0;
      end else begin
        if (earlier_estimate > prefix_max) begin
          prefix_max <= earlier_estimate;
        end
        earlier_estimate <= previous_estimate;
      end
      previous_estimate <= estimate;
      if (estimate_lag == 4'sd0) begin
        zero_estimate <= estimate;
      end
    end
  end

  // Test the margin over the second peak and the minimum as the lag search
  // ends, and apply the peak lag only where it beats lag 0 by a quarter. Then
  // run the phase pass, and take the sign of Im E at its end.
  logic        decide;
  logic        decided;
  logic [31:0] second;

  assign phase_start = decided;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      decide <= 1'b0;
      decided <= 1'b0;
      done <= 1'b0;
    end else begin
      decide <= estimate_valid[2] & estimate_final[2];
      decided <= decide;
      done <= sum_done & phase_pass;
    end
  end

  always_ff @(posedge correlator_clock) begin
    if (decide) begin
      second <= (left_max > right_max) ? left_max : right_max;
      applied_lag <= ({1'b0, peak_estimate} >= {1'b0, zero_estimate} + {3'd0, zero_estimate[31:2]}) ? peak_lag : 4'sd0;
    end
    if (decided) begin
      success <= ({1'b0, peak_estimate} > {second, 1'b0}) & (peak_estimate >= min_peak);
    end
    if (sum_done && phase_pass) begin
      turn_positive <= ~sum_im[31] & (sum_im != 32'sd0);
    end
  end

endmodule
