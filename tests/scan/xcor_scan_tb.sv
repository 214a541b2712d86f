// ----------------------------------------------------------------------------
// xcor_scan_tb.sv  Shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcor_scan_tb;

  // Chain lengths, probes and pattern size come from the chain table
  `include "xcor_scan_chains.svh"

  localparam real PERIOD      = 40.0;
  localparam int  CHAIN_COUNT = 8;
  localparam int  DOMAIN_ONLY = 16;
  localparam int  CORE        = 0;
  localparam int  SMP         = 1;
  localparam int  AHB         = 2;

  logic        clk_core = 1'b0;
  logic        clk_smp  = 1'b0;
  logic        hclk     = 1'b0;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [7:0]  pattern [PATTERN_LENGTH];

  // Reference chains, bit p being the value expected in position p
  logic [MAX_LENGTH-1:0] expected [CHAIN_COUNT];
  wire  [MAX_LENGTH-1:0] probe    [CHAIN_COUNT];
  int                    shifted  [CHAIN_COUNT];
  int                    flop_errors [CHAIN_COUNT];
  int                    out_errors  [CHAIN_COUNT];
  int                    out_checked [CHAIN_COUNT];
  int                    step     [3];
  logic [2:0]            running = 3'b000;
  event                  slot;

  xcor dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .hclk       (hclk),
    .rst_core_n (1'b1),
    .rst_smp_n  (1'b1),
    .hresetn    (1'b1),
    .smp_a_i    (12'h000),
    .smp_a_q    (12'h000),
    .smp_b_i    (12'h000),
    .smp_b_q    (12'h000),
    .smp_valid  (1'b0),
    .smp_start  (1'b0),
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .irq        (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "xcor_scan_probes.svh"

  function automatic int domain_of(input int chain);
    return (chain < 6) ? CORE : (chain == 6) ? SMP : AHB;
  endfunction

  // ==========================================================================
  // Reference and comparison
  // ==========================================================================

  task automatic capture(input int domain);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (domain_of(k) == domain) begin
        expected[k] = {expected[k][MAX_LENGTH-2:0], scan_in[k]};
        shifted[k]++;
      end
    end
  endtask

  // Positions not yet reached by the pattern are masked. A flop that holds
  // X or Z where a bit is expected counts as a mismatch.
  task automatic compare(input int chain);
    logic [MAX_LENGTH-1:0] mask;
    logic [MAX_LENGTH-1:0] difference;
    int                    known;
    int                    last;
    known = (shifted[chain] < chain_length(chain)) ? shifted[chain] : chain_length(chain);
    mask = '0;
    for (int p = 0; p < known; p++) begin
      mask[p] = 1'b1;
    end
    difference = (probe[chain] ^ expected[chain]) & mask;
    if (difference !== '0) begin
      flop_errors[chain]++;
      if (flop_errors[chain] <= 3) begin
        for (int p = 0; p < known; p++) begin
          if (difference[p] !== 1'b0) begin
            $display("MISMATCH %0t chain %0d position %0d flop %b expected %b",
                     $time, chain, p, probe[chain][p], expected[chain][p]);
            break;
          end
        end
      end
    end
    last = chain_length(chain) - 1;
    if (shifted[chain] >= chain_length(chain)) begin
      out_checked[chain]++;
      if (scan_out[chain] !== expected[chain][last]) begin
        out_errors[chain]++;
        if (out_errors[chain] <= 3) begin
          $display("MISMATCH %0t chain %0d scan_out %b expected %b",
                   $time, chain, scan_out[chain], expected[chain][last]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Clocks and shifting
  // ==========================================================================

  // Each 40 ns slot clocks the running domains at their own offsets. The
  // chain input changes on the falling edge, and chains are compared in the
  // middle of the high phase.
  task automatic shift_domain(input int domain, input real offset);
    #(offset);
    case (domain)
      CORE: clk_core = 1'b1;
      SMP:  clk_smp  = 1'b1;
      default: hclk  = 1'b1;
    endcase
    capture(domain);
    #(PERIOD / 4);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (domain_of(k) == domain) begin
        compare(k);
      end
    end
    #(PERIOD / 4);
    case (domain)
      CORE: clk_core = 1'b0;
      SMP:  clk_smp  = 1'b0;
      default: hclk  = 1'b0;
    endcase
    step[domain]++;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (domain_of(k) == domain) begin
        scan_in[k] = pattern[step[domain]][k];
      end
    end
  endtask

  always @(slot) if (running[CORE]) shift_domain(CORE, 2.0);
  always @(slot) if (running[SMP])  shift_domain(SMP, 8.0);
  always @(slot) if (running[AHB])  shift_domain(AHB, 14.0);

  task automatic run_slots(input logic [2:0] domains, input int count);
    running = domains;
    repeat (count) begin
      ->slot;
      #(PERIOD);
    end
    running = 3'b000;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string pattern_file;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("ERROR no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      expected[k]    = 'x;
      shifted[k]     = 0;
      flop_errors[k] = 0;
      out_errors[k]  = 0;
      out_checked[k] = 0;
    end
    for (int d = 0; d < 3; d++) begin
      step[d] = 0;
    end
    scan_in = pattern[0];
    #(PERIOD);

    // Every domain at once, long enough to fill and empty every chain
    run_slots(3'b111, SHIFT_CYCLES);

    // One domain at a time, so a flop on a foreign clock moves out of step
    run_slots(3'b001, DOMAIN_ONLY);
    run_slots(3'b010, DOMAIN_ONLY);
    run_slots(3'b100, DOMAIN_ONLY);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      compare(k);
    end

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      $display("CHAIN %0d length %0d shifts %0d flop_mismatches %0d out_checked %0d out_mismatches %0d",
               k, chain_length(k), shifted[k], flop_errors[k], out_checked[k], out_errors[k]);
    end
    $display("DONE xcor_scan_tb");
    $finish;
  end

endmodule
