// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 128;
  localparam real PERIOD_NS = 10.0;

  logic                adc_a_clk = 1'b0;
  logic                adc_a_rst_n = 1'b1;
  logic [15:0]         adc_a_data = '0;
  logic                adc_b_clk = 1'b0;
  logic                adc_b_rst_n = 1'b1;
  logic [15:0]         adc_b_data = '0;
  logic                core_clk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                cfg_valid = 1'b0;
  logic                cfg_ready;
  logic [31:0]         cfg_data = '0;
  logic                sts_valid;
  logic                sts_ready = 1'b0;
  logic [31:0]         sts_data;
  logic                soft_valid;
  logic [31:0]         soft_data;
  logic                bus_clk = 1'b0;
  logic                bus_rst_n = 1'b1;
  logic [287:0]        mbus_in = '0;
  logic [287:0]        mbus_out;
  logic                scan_clk = 1'b0;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  demod dut (
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .adc_b_data  (adc_b_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_data    (cfg_data),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data),
    .bus_clk     (bus_clk),
    .bus_rst_n   (bus_rst_n),
    .mbus_in     (mbus_in),
    .mbus_out    (mbus_out),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain table: length in bits 31:16, 1 in bits 15:0 where the chain inverts
  logic [31:0]  chain_table [CHAINS];
  int           length [CHAINS];
  logic         inverting [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_LENGTH + EXTRA_CYCLES];
  int           compared [CHAINS];
  int           mismatches [CHAINS];
  int           first_mismatch [CHAINS];
  int           cycles;

  // Return the next state of a 32-bit Galois LFSR
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  initial begin
    string table_file;
    logic [31:0] state [CHAINS];
    int longest;
    int failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no +chains=FILE given");
      $finish;
    end
    foreach (chain_table[chain]) chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][31:16] == 0) begin
        $error("chain table %s has no entry for chain %0d", table_file, chain);
        $finish;
      end
      length[chain] = chain_table[chain][31:16];
      inverting[chain] = chain_table[chain][0];
      if (length[chain] > MAX_LENGTH) begin
        $error("chain %0d is longer than %0d flops", chain, MAX_LENGTH);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Draw a different pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = state[chain][0];
        state[chain] = lfsr_next(state[chain]);
      end
    end

    // Shift with the pattern applied after the falling edge and scan_out read before the rising edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      scan_in = pattern[cycle];
      #3.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ inverting[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      #1.0;
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
      if (cycle % 256 == 255) $display("scan_shift_tb: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %2d  %4d flops  %-13s  %4d bits compared  %4d wrong%s", chain,
               length[chain], inverting[chain] ? "inverting" : "non-inverting", compared[chain],
               mismatches[chain],
               first_mismatch[chain] >= 0 ? $sformatf(" (first at cycle %0d)", first_mismatch[chain]) : "");
      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;
    end
    if (failed != 0) begin
      $error("%0d chains failed to shift", failed);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
