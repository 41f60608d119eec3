// Configuration and status registers

module cfg_registers
  import demod_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // checked packet writes, one lane for each value of address bits 1:0
  input  logic                                commit,
  input  logic [5:0]                          commit_block,
  input  logic [1:0]                          commit_start,
  input  logic [1:0]                          commit_last,
  input  logic [3:0][31:0]                    commit_data,
  output logic                                clear_counters,

  // configuration values
  output logic                                lms_enable,
  output logic                                loop_enable,
  output logic                                mark_calibrated,
  output logic                                cal_start,
  output logic                                capture_start,
  output logic [7:0]                          delay_a,
  output logic [7:0]                          delay_b,
  output logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape_a,
  output logic [SHAPE_TAPS-1:0][SHAPE_W-1:0]  shape_b,
  output logic [GAIN_W-1:0]                   gain_a_re,
  output logic [GAIN_W-1:0]                   gain_a_im,
  output logic [GAIN_W-1:0]                   gain_b_re,
  output logic [GAIN_W-1:0]                   gain_b_im,
  output logic [PHASE_W-1:0]                  shift_a,
  output logic [PHASE_W-1:0]                  shift_b,
  output logic [7:0]                          fraction_a,
  output logic [7:0]                          fraction_b,
  output logic [7:0]                          denominator,
  output logic                                fraction_written,
  output logic [2:0]                          mu,
  output logic [7:0]                          error_threshold,
  output logic [3:0]                          kp,
  output logic [3:0]                          ki,
  output logic [31:0]                         min_peak,
  output logic                                soft_hold,
  output logic                                setting_written,

  // calibrator refresh
  input  logic                                after_records,
  input  logic                                refresh,
  input  logic signed [3:0]                   refresh_lag,
  input  logic                                refresh_turn,

  // status sources
  input  logic                                link_valid_a,
  input  logic                                link_valid_b,
  input  logic                                restart_a,
  input  logic                                restart_b,
  input  logic                                calibrated,
  input  logic                                cal_busy,
  input  logic                                capture_busy,
  input  logic                                cal_aborted,
  input  logic                                cal_failed,
  input  logic [7:0]                          peak_lag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         peak_estimate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                ignored_request,
  input  logic [PHASE_W-1:0]                  nco_phase,
  input  logic [15:0]                         integrator,
  input  logic                                check_failed,
  input  logic [31:0]                         discards,
  input  logic                                soft_offered,

  // read port
  input  logic                                read_start,
  input  logic [8:0]                          read_address,
  output logic [31:0]                         read_value
);

  localparam logic [31:0] IDENTITY = 32'hDE30_0400 + 32'(EQ_TAPS);

  logic [31:0]       write_enable;
  // Unlisted bits of a written word are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0][31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              delay_kept;
  logic              gain_kept;
  logic              delay_lost;
  logic              gain_lost;
  logic [1:0]        lost_count;
  logic [15:0]       restarts_a;
  logic [15:0]       restarts_b;
  logic [7:0]        events_ignored;
  logic [7:0]        events_lost;
  logic [7:0]        events_check;
  logic [7:0]        events_soft;
  logic [31:0]       held_restarts;
  logic [31:0]       held_discards;
  logic [31:0]       held_events;
  logic [3:0][1:0]   lane_offset;
  logic [3:0]        lane_used;
  logic [7:0]        block_hit;
  logic [7:0]        next_block_hit;
  logic              hold_on_loss;
  logic              carrier_lost;

  // find the lanes that the packet fills and the blocks of four it covers
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_offset[k] = 2'(k) - commit_start;
      lane_used[k] = commit & (lane_offset[k] <= commit_last);
    end
    for (int b = 0; b < 8; b++) begin
      block_hit[b] = (commit_block == 6'(b));
      next_block_hit[b] = (b != 0) & (commit_block == 6'(b - 1));
    end
  end

  // A lane below the start lane carries the packet into the next block.
  always_comb begin
    for (int a = 0; a < 32; a++) begin
      if ((a % 4) < commit_start)
        write_enable[a] = lane_used[a % 4] & next_block_hit[a / 4];
      else
        write_enable[a] = lane_used[a % 4] & block_hit[a / 4];
      write_data[a] = commit_data[a % 4];
    end
  end

  assign clear_counters = write_enable[1] & write_data[1][5];

  // Note the settings whose writes break a calibration's records, and the
  // writes of the fraction, which clear the shift remainders.
  always_ff @(posedge clk) begin
    if (rst) begin
      setting_written <= 1'b0;
      fraction_written <= 1'b0;
    end else begin
      setting_written <= (|write_enable[5:2]) | write_enable[9] | (|write_enable[31:16]);
      fraction_written <= write_enable[9];
    end
  end

  // A write of COARSE_DELAY or GAIN_B after the records, up to and including
  // the refresh edge, wins over the refresh of that register.
  always_ff @(posedge clk) begin
    if (rst || !after_records) begin
      delay_kept <= 1'b0;
      gain_kept <= 1'b0;
    end else begin
      delay_kept <= delay_kept | write_enable[2];
      gain_kept <= gain_kept | write_enable[4];
    end
  end

  assign delay_lost = refresh & (delay_kept | write_enable[2]);
  assign gain_lost = refresh & (gain_kept | write_enable[4]);

  // Count each lost value, but one write that takes both registers at the
  // refresh edge counts once, as in earlier releases.
  always_comb begin
    if (delay_lost && gain_lost && !(write_enable[2] && write_enable[4])) begin
      lost_count = 2'd2;
    end else begin
      lost_count = {1'b0, delay_lost | gain_lost};
    end
  end

  // Refresh the coarse delay of B from its value in the refresh cycle, moved
  // against the applied lag and held to 0 to 252.
  logic signed [9:0] moved_delay;
  logic [7:0]        new_delay_b;

  assign moved_delay = 10'(delay_b) - 10'(refresh_lag);

  always_comb begin
    if (moved_delay < 10'sd0) begin
      new_delay_b = 8'd0;
    end else if (moved_delay > 10'sd252) begin
      new_delay_b = 8'd252;
    end else begin
      new_delay_b = moved_delay[7:0];
    end
  end

  // Turn G_B by 1/64 rad in three shears, each from the one before and held
  // to 12 bits, so that the opposite turn undoes it.
  function automatic logic signed [GAIN_W-1:0] saturate_gain(input logic signed [GAIN_W:0] value);
    if (value[GAIN_W] == value[GAIN_W-1]) begin
      return value[GAIN_W-1:0];
    end
    return {value[GAIN_W], {(GAIN_W-1){~value[GAIN_W]}}};
  endfunction

  function automatic logic signed [GAIN_W-1:0] shear(input logic signed [GAIN_W-1:0] value,
                                                     input logic signed [GAIN_W-1:0] other,
                                                     input int                       shift,
                                                     input logic                     subtract);
    logic signed [GAIN_W:0] step;
    step = ((GAIN_W+1)'(other) + (GAIN_W+1)'(1 << (shift - 1))) >>> shift;
    return saturate_gain(subtract ? (GAIN_W+1)'(value) - step : (GAIN_W+1)'(value) + step);
  endfunction

  // Register the first two shears of both turns, one a cycle, and leave the
  // last for the refresh cycle, because three in a row miss the period. G_B
  // stands still from the records to the refresh unless a write wins over
  // the refresh, so the stages have settled by then.
  logic signed [GAIN_W-1:0] positive_re;
  logic signed [GAIN_W-1:0] positive_im;
  logic signed [GAIN_W-1:0] negative_re;
  logic signed [GAIN_W-1:0] negative_im;
  logic signed [GAIN_W-1:0] sheared_re;
  logic signed [GAIN_W-1:0] turned_im;
  logic signed [GAIN_W-1:0] turned_re;

  always_ff @(posedge clk) begin
    positive_re <= shear(signed'(gain_b_re), signed'(gain_b_im), 7, 1'b1);
    negative_re <= shear(signed'(gain_b_re), signed'(gain_b_im), 7, 1'b0);
    positive_im <= shear(signed'(gain_b_im), positive_re, 6, 1'b0);
    negative_im <= shear(signed'(gain_b_im), negative_re, 6, 1'b1);
  end

  assign sheared_re = refresh_turn ? positive_re : negative_re;
  assign turned_im = refresh_turn ? positive_im : negative_im;
  assign turned_re = shear(sheared_re, turned_im, 7, refresh_turn);

  // CONTROL bit 7: a carrier loss sets the soft output hold
  assign carrier_lost = hold_on_loss & ~(link_valid_a & link_valid_b);

  // control pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_calibrated <= 1'b0;
      cal_start <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      mark_calibrated <= write_enable[1] & write_data[1][2];
      cal_start <= write_enable[1] & write_data[1][3];
      capture_start <= write_enable[1] & write_data[1][4];
    end
  end

  // read-write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lms_enable <= 1'b1;
      loop_enable <= 1'b1;
      soft_hold <= 1'b0;
      hold_on_loss <= 1'b0;
      delay_a <= 8'd0;
      delay_b <= 8'd0;
      gain_a_re <= 12'h400;
      gain_a_im <= 12'h000;
      gain_b_re <= 12'h400;
      gain_b_im <= 12'h000;
      shift_a <= 16'hDB6D;
      shift_b <= 16'h2492;
      fraction_a <= 8'd5;
      fraction_b <= 8'd2;
      denominator <= 8'd7;
      mu <= 3'd2;
      error_threshold <= 8'h10;
      kp <= 4'h6;
      ki <= 4'hA;
      min_peak <= 32'h0000_1000;
      for (int j = 0; j < SHAPE_TAPS; j++) begin
        shape_a[j] <= (j == 0) ? 10'd128 : 10'd0;
        shape_b[j] <= (j == 0) ? 10'd128 : 10'd0;
      end
    end else begin
      if (write_enable[1]) begin
        lms_enable <= write_data[1][0];
        loop_enable <= write_data[1][1];
        soft_hold <= write_data[1][6];
        hold_on_loss <= write_data[1][7];
      end
      // a loss wins over a release written at the same edge
      if (carrier_lost)
        soft_hold <= 1'b1;

      if (write_enable[2]) begin
        delay_a <= write_data[2][7:0];
        delay_b <= write_data[2][15:8];
      end else if (refresh && !delay_kept) begin
        delay_b <= new_delay_b;
      end

      if (write_enable[3]) begin
        gain_a_re <= write_data[3][11:0];
        gain_a_im <= write_data[3][27:16];
      end

      if (write_enable[4]) begin
        gain_b_re <= write_data[4][11:0];
        gain_b_im <= write_data[4][27:16];
      end else if (refresh && !gain_kept) begin
        gain_b_re <= turned_re;
        gain_b_im <= turned_im;
      end

      if (write_enable[5]) begin
        shift_a <= write_data[5][15:0];
        shift_b <= write_data[5][31:16];
      end

      if (write_enable[6]) begin
        mu <= write_data[6][2:0];
        error_threshold <= write_data[6][15:8];
      end

      if (write_enable[7]) begin
        kp <= write_data[7][3:0];
        ki <= write_data[7][11:8];
      end

      if (write_enable[8])
        min_peak <= write_data[8];

      if (write_enable[9]) begin
        fraction_a <= write_data[9][7:0];
        fraction_b <= write_data[9][15:8];
        denominator <= write_data[9][23:16];
      end

      for (int j = 0; j < SHAPE_TAPS; j++) begin
        if (write_enable[16 + j])
          shape_a[j] <= write_data[16 + j][SHAPE_W-1:0];
        if (write_enable[24 + j])
          shape_b[j] <= write_data[24 + j][SHAPE_W-1:0];
      end
    end
  end

  // saturating event counters
  always_ff @(posedge clk) begin
    if (rst | clear_counters) begin
      restarts_a <= 16'd0;
      restarts_b <= 16'd0;
      events_ignored <= 8'd0;
      events_lost <= 8'd0;
      events_check <= 8'd0;
      events_soft <= 8'd0;
    end else begin
      if (restart_a & (restarts_a != 16'hFFFF))
        restarts_a <= restarts_a + 16'd1;
      if (restart_b & (restarts_b != 16'hFFFF))
        restarts_b <= restarts_b + 16'd1;
      if (ignored_request & (events_ignored != 8'hFF))
        events_ignored <= events_ignored + 8'd1;
      if (events_lost > 8'hFF - 8'(lost_count))
        events_lost <= 8'hFF;
      else
        events_lost <= events_lost + 8'(lost_count);
      if (check_failed & (events_check != 8'hFF))
        events_check <= events_check + 8'd1;
      // a soft word dropped while the output is held
      if (soft_offered & soft_hold & (events_soft != 8'hFF))
        events_soft <= events_soft + 8'd1;
    end
  end

  // A read returns the counters as they stood when its check word was
  // taken, because words behind it can change them before they are sampled.
  always_ff @(posedge clk) begin
    if (read_start) begin
      held_restarts <= {restarts_b, restarts_a};
      held_discards <= discards;
      held_events <= {events_soft, events_check, events_lost, events_ignored};
    end
  end

  // read multiplexer, zero for unlisted addresses and for the taps
  always_comb begin
    case (read_address)
      9'h000: read_value = IDENTITY;
      9'h001: read_value = {24'd0, hold_on_loss, soft_hold, 4'd0, loop_enable, lms_enable};
      9'h002: read_value = {16'd0, delay_b, delay_a};
      9'h003: read_value = {4'd0, gain_a_im, 4'd0, gain_a_re};
      9'h004: read_value = {4'd0, gain_b_im, 4'd0, gain_b_re};
      9'h005: read_value = {shift_b, shift_a};
      9'h006: read_value = {16'd0, error_threshold, 5'd0, mu};
      9'h007: read_value = {20'd0, ki, 4'd0, kp};
      9'h008: read_value = min_peak;
      9'h009: read_value = {8'd0, denominator, fraction_b, fraction_a};
      9'h010, 9'h011, 9'h012, 9'h013, 9'h014, 9'h015, 9'h016, 9'h017: read_value = {22'd0, shape_a[read_address[2:0]]};
      9'h018, 9'h019, 9'h01A, 9'h01B, 9'h01C, 9'h01D, 9'h01E, 9'h01F: read_value = {22'd0, shape_b[read_address[2:0]]};
      9'h020: read_value = {25'd0, cal_failed, cal_aborted, capture_busy, cal_busy, calibrated, link_valid_b, link_valid_a};
      9'h021: read_value = held_restarts;
      9'h022: read_value = held_discards;
      9'h023: read_value = {peak_estimate[31:8], peak_lag};
      9'h024: read_value = held_events;
      9'h025: read_value = {integrator, nco_phase};
      default: read_value = 32'd0;
    endcase
  end

endmodule
