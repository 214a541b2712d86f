// ----------------------------------------------------------------------------
// xcor.sv  Sinope-XCOR burst cross-correlator top level
// ----------------------------------------------------------------------------

module xcor #(
  parameter int FFT_WIDTH = 14
) (
  // core clock
  input  logic        clk_core,
  input  logic        rst_core_n,

  // sample bus
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [11:0] smp_a_i,
  input  logic [11:0] smp_a_q,
  input  logic [11:0] smp_b_i,
  input  logic [11:0] smp_b_q,
  input  logic        smp_valid,
  input  logic        smp_start,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_sync_n;
  logic rst_smp_sync_n;
  logic rst_link_ahb_n;
  logic ahb_reset_core;
  logic smp_reset_core;
  logic core_reset_ahb;
  logic core_reset_smp;

  // Own reset of each domain
  xcor_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  xcor_reset_sync u_rst_smp (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_sync_n)
  );

  // The bus-facing flops take hresetn directly, because the fabric releases
  // it on an hclk edge. Only the bridge's handshake waits for this copy.
  xcor_reset_sync u_rst_link_ahb (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_link_ahb_n)
  );

  // Foreign resets, seen synchronously by the domains that keep running.
  // State spanning two domains is cleared by these flags on a clock edge,
  // never asynchronously by the other domain's reset.
  xcor_reset_flag u_ahb_reset_core (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .foreign_rst_n (hresetn),
    .test_mode     (test_mode),
    .seen          (ahb_reset_core)
  );

  xcor_reset_flag u_smp_reset_core (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .foreign_rst_n (rst_smp_n),
    .test_mode     (test_mode),
    .seen          (smp_reset_core)
  );

  xcor_reset_flag u_core_reset_ahb (
    .clk           (hclk),
    .rst_n         (rst_link_ahb_n),
    .foreign_rst_n (rst_core_n),
    .test_mode     (test_mode),
    .seen          (core_reset_ahb)
  );

  xcor_reset_flag u_core_reset_smp (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .foreign_rst_n (rst_core_n),
    .test_mode     (test_mode),
    .seen          (core_reset_smp)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // capture and burst store
  logic [1:0]       owner;
  logic             cap_wr;
  logic [10:0]      cap_addr;
  logic [63:0]      cap_data;
  logic             captured;
  logic             overrun;
  logic             capture_lost;
  logic [11:0]      burst_count;
  logic             rot_rd;
  logic [1:0]       rot_block;
  logic [8:0]       rot_addr;
  logic             comb_rd;
  logic [1:0]       comb_block;
  logic [8:0]       comb_addr;
  logic             bs_abin_wr;
  logic [1:0]       bs_abin_block;
  logic [8:0]       bs_abin_addr;
  logic [31:0]      bs_abin_data;
  logic [3:0][63:0] bs_rdata;

  // register access
  logic             reg_valid;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic             irq_level;

  // configuration and search control
  logic [5:0]       cfg_grid_count;
  logic [31:0]      cfg_doppler_start;
  logic [31:0]      cfg_doppler_step;
  logic [31:0]      cfg_rate_start;
  logic [31:0]      cfg_rate_step;
  logic [7:0]       cfg_fraction;
  logic [7:0]       cfg_window;
  logic             search_start;
  logic             search_abort;
  logic             burst_release;
  logic             start_rejected;
  logic             busy;
  logic             spectra_valid;
  logic             hyp_done;
  logic             search_done;
  logic             search_aborted;
  logic [5:0]       hyp_index;

  // results
  logic [5:0]       last_index;
  logic [31:0]      last_peak_mant;
  logic [15:0]      last_peak_exp;
  logic [7:0]       last_peak_code;
  logic [8:0]       last_peak_lag;
  logic [8:0]       last_edge_lag;
  logic [5:0]       best_index;
  logic [31:0]      best_peak_mant;
  logic [15:0]      best_peak_exp;
  logic [7:0]       best_peak_code;
  logic [8:0]       best_peak_lag;
  logic [8:0]       best_edge_lag;
  logic [19:0]      ref_cycles;
  logic [15:0]      hyp_cycles_max;
  logic [19:0]      a_exponents;

  // pass control
  logic             pass_start;
  logic [1:0]       pass_kind;
  logic [1:0]       pass_block;
  logic             seq_stop;
  logic [4:0]       a_exponent;
  logic             pass_done;
  logic [4:0]       pass_exponent;
  logic             hyp_load;
  logic [31:0]      hyp_freq;
  logic [31:0]      hyp_rate;

  // engine source and sink
  logic             src_req;
  logic [7:0]       src_index;
  logic             src_valid;
  logic [31:0]      src_x0;
  logic [31:0]      src_x1;
  logic             rot_src_valid;
  logic [31:0]      rot_src_x0;
  logic [31:0]      rot_src_x1;
  logic             comb_src_valid;
  logic [31:0]      comb_src_x0;
  logic [31:0]      comb_src_x1;
  logic             snk_valid;
  logic [8:0]       snk_k0;
  logic [8:0]       snk_k1;
  logic [31:0]      snk_x0;
  logic [31:0]      snk_x1;
  logic             comb_busy;
  logic signed [7:0] norm_exponent;

  // detector
  logic             det_search_start;
  logic             det_search_done;
  logic [31:0]      det_peak_mant;
  logic [15:0]      det_peak_exp;
  logic [7:0]       det_peak_code;
  logic [8:0]       det_peak_lag;
  logic [8:0]       det_edge_lag;
  logic             det_rd_en;
  logic [7:0]       det_rd_row0;
  logic [7:0]       det_rd_row1;
  logic [31:0]      det_rd_data0;
  logic [31:0]      det_rd_data1;

  // Each source drives zero outside its pass kinds
  assign src_valid = rot_src_valid | comb_src_valid;
  assign src_x0    = rot_src_x0 | comb_src_x0;
  assign src_x1    = rot_src_x1 | comb_src_x1;

  // ==========================================================================
  // Units
  // ==========================================================================

  xcor_capture u_capture (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_sync_n),
    .core_reset_smp (core_reset_smp),
    .smp_a_i        (smp_a_i),
    .smp_a_q        (smp_a_q),
    .smp_b_i        (smp_b_i),
    .smp_b_q        (smp_b_q),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .smp_reset_core (smp_reset_core),
    .scan_en        (scan_en),
    .busy           (busy),
    .search_start   (search_start),
    .burst_release  (burst_release),
    .spectra_valid  (spectra_valid),
    .owner          (owner),
    .cap_wr         (cap_wr),
    .cap_addr       (cap_addr),
    .cap_data       (cap_data),
    .captured       (captured),
    .overrun        (overrun),
    .capture_lost   (capture_lost),
    .burst_count    (burst_count)
  );

  xcor_burst_store u_burst_store (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .cap_wr        (cap_wr),
    .cap_addr      (cap_addr),
    .cap_data      (cap_data),
    .rot_rd        (rot_rd),
    .rot_block     (rot_block),
    .rot_addr      (rot_addr),
    .comb_rd       (comb_rd),
    .comb_block    (comb_block),
    .comb_addr     (comb_addr),
    .bs_abin_wr    (bs_abin_wr),
    .bs_abin_block (bs_abin_block),
    .bs_abin_addr  (bs_abin_addr),
    .bs_abin_data  (bs_abin_data),
    .bs_rdata      (bs_rdata)
  );

  xcor_rotator u_rotator (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .pass_kind  (pass_kind),
    .pass_block (pass_block),
    .hyp_load   (hyp_load),
    .hyp_freq   (hyp_freq),
    .hyp_rate   (hyp_rate),
    .src_req    (src_req),
    .src_index  (src_index),
    .src_valid  (rot_src_valid),
    .src_x0     (rot_src_x0),
    .src_x1     (rot_src_x1),
    .rot_rd     (rot_rd),
    .rot_block  (rot_block),
    .rot_addr   (rot_addr),
    .bs_rdata   (bs_rdata)
  );

  xcor_fft #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_block    (pass_block),
    .seq_stop      (seq_stop),
    .pass_done     (pass_done),
    .pass_exponent (pass_exponent),
    .src_req       (src_req),
    .src_index     (src_index),
    .src_valid     (src_valid),
    .src_x0        (src_x0),
    .src_x1        (src_x1),
    .snk_valid     (snk_valid),
    .snk_k0        (snk_k0),
    .snk_k1        (snk_k1),
    .snk_x0        (snk_x0),
    .snk_x1        (snk_x1),
    .comb_busy     (comb_busy),
    .bs_abin_wr    (bs_abin_wr),
    .bs_abin_block (bs_abin_block),
    .bs_abin_addr  (bs_abin_addr),
    .bs_abin_data  (bs_abin_data),
    .det_rd_en     (det_rd_en),
    .det_rd_row0   (det_rd_row0),
    .det_rd_row1   (det_rd_row1),
    .det_rd_data0  (det_rd_data0),
    .det_rd_data1  (det_rd_data1)
  );

  xcor_combiner u_combiner (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_block    (pass_block),
    .pass_exponent (pass_exponent),
    .a_exponent    (a_exponent),
    .snk_valid     (snk_valid),
    .snk_k0        (snk_k0),
    .snk_k1        (snk_k1),
    .snk_x0        (snk_x0),
    .snk_x1        (snk_x1),
    .comb_rd       (comb_rd),
    .comb_block    (comb_block),
    .comb_addr     (comb_addr),
    .bs_rdata      (bs_rdata),
    .src_req       (src_req),
    .src_index     (src_index),
    .src_valid     (comb_src_valid),
    .src_x0        (comb_src_x0),
    .src_x1        (comb_src_x1),
    .comb_busy     (comb_busy),
    .norm_exponent (norm_exponent)
  );

  xcor_detector u_detector (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .pass_exponent    (pass_exponent),
    .norm_exponent    (norm_exponent),
    .snk_valid        (snk_valid),
    .snk_k0           (snk_k0),
    .snk_k1           (snk_k1),
    .snk_x0           (snk_x0),
    .snk_x1           (snk_x1),
    .cfg_fraction     (cfg_fraction),
    .cfg_window       (cfg_window),
    .det_search_start (det_search_start),
    .det_rd_en        (det_rd_en),
    .det_rd_row0      (det_rd_row0),
    .det_rd_row1      (det_rd_row1),
    .det_rd_data0     (det_rd_data0),
    .det_rd_data1     (det_rd_data1),
    .det_search_done  (det_search_done),
    .det_peak_mant    (det_peak_mant),
    .det_peak_exp     (det_peak_exp),
    .det_peak_code    (det_peak_code),
    .det_peak_lag     (det_peak_lag),
    .det_edge_lag     (det_edge_lag)
  );

  xcor_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .cfg_grid_count    (cfg_grid_count),
    .cfg_doppler_start (cfg_doppler_start),
    .cfg_doppler_step  (cfg_doppler_step),
    .cfg_rate_start    (cfg_rate_start),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_fraction      (cfg_fraction),
    .cfg_window        (cfg_window),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .owner             (owner),
    .busy              (busy),
    .start_rejected    (start_rejected),
    .spectra_valid     (spectra_valid),
    .hyp_done          (hyp_done),
    .search_done       (search_done),
    .search_aborted    (search_aborted),
    .hyp_index         (hyp_index),
    .last_index        (last_index),
    .last_peak_mant    (last_peak_mant),
    .last_peak_exp     (last_peak_exp),
    .last_peak_code    (last_peak_code),
    .last_peak_lag     (last_peak_lag),
    .last_edge_lag     (last_edge_lag),
    .best_index        (best_index),
    .best_peak_mant    (best_peak_mant),
    .best_peak_exp     (best_peak_exp),
    .best_peak_code    (best_peak_code),
    .best_peak_lag     (best_peak_lag),
    .best_edge_lag     (best_edge_lag),
    .ref_cycles        (ref_cycles),
    .hyp_cycles_max    (hyp_cycles_max),
    .a_exponents       (a_exponents),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_block        (pass_block),
    .seq_stop          (seq_stop),
    .a_exponent        (a_exponent),
    .pass_done         (pass_done),
    .pass_exponent     (pass_exponent),
    .hyp_load          (hyp_load),
    .hyp_freq          (hyp_freq),
    .hyp_rate          (hyp_rate),
    .det_search_start  (det_search_start),
    .det_search_done   (det_search_done),
    .det_peak_mant     (det_peak_mant),
    .det_peak_exp      (det_peak_exp),
    .det_peak_code     (det_peak_code),
    .det_peak_lag      (det_peak_lag),
    .det_edge_lag      (det_edge_lag)
  );

  xcor_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .cfg_grid_count    (cfg_grid_count),
    .cfg_doppler_start (cfg_doppler_start),
    .cfg_doppler_step  (cfg_doppler_step),
    .cfg_rate_start    (cfg_rate_start),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_fraction      (cfg_fraction),
    .cfg_window        (cfg_window),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .burst_release     (burst_release),
    .busy              (busy),
    .owner             (owner),
    .search_aborted    (search_aborted),
    .hyp_index         (hyp_index),
    .search_done       (search_done),
    .hyp_done          (hyp_done),
    .captured          (captured),
    .overrun           (overrun),
    .capture_lost      (capture_lost),
    .start_rejected    (start_rejected),
    .irq_level         (irq_level),
    .last_index        (last_index),
    .last_peak_mant    (last_peak_mant),
    .last_peak_exp     (last_peak_exp),
    .last_peak_code    (last_peak_code),
    .last_peak_lag     (last_peak_lag),
    .last_edge_lag     (last_edge_lag),
    .best_index        (best_index),
    .best_peak_mant    (best_peak_mant),
    .best_peak_exp     (best_peak_exp),
    .best_peak_code    (best_peak_code),
    .best_peak_lag     (best_peak_lag),
    .best_edge_lag     (best_edge_lag),
    .ref_cycles        (ref_cycles),
    .hyp_cycles_max    (hyp_cycles_max),
    .a_exponent        (a_exponents),
    .burst_count       (burst_count)
  );

  xcor_ahb_bridge u_ahb_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_link_ahb_n  (rst_link_ahb_n),
    .core_reset_ahb  (core_reset_ahb),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ahb_reset_core  (ahb_reset_core),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq_level       (irq_level)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
