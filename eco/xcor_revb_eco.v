// ----------------------------------------------------------------------------
// xcor_revb_eco.v  Early-exit gate patch on revision A registers
// ----------------------------------------------------------------------------

// Inputs are register outputs and the present D nets of the registers whose
// next state changes. Outputs are their new D nets and the issue stop.
module xcor_revb_eco (
  // bridge access registers
  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [9:0]  reg_addr,
  input  wire [15:0] reg_wdata,

  // read data into the bridge response register
  input  wire [15:0] response_current,
  output wire [15:0] response_next,

  // EARLY_EXIT register, on spare flops of the register block
  input  wire        exit_enable,
  input  wire [7:0]  exit_threshold,
  output wire        exit_enable_next,
  output wire [7:0]  exit_threshold_next,

  // sequencer registers
  input  wire        search_start,
  input  wire [1:0]  owner,
  input  wire [3:0]  state,
  input  wire [3:0]  state_current,
  output wire [3:0]  state_next,
  input  wire [5:0]  hyp_index,
  input  wire [5:0]  hyp_index_current,
  output wire [5:0]  hyp_index_next,
  input  wire        stop,

  // detector result
  input  wire        det_search_done,
  input  wire [7:0]  det_peak_code,

  // stop flop, on a spare flop of the sequencer
  input  wire        early_exit,
  output wire        early_exit_next,

  // issue hold
  output wire        seq_stop
);

  localparam [9:0] ADDR_ID         = 10'h000;
  localparam [9:0] ADDR_STATUS     = 10'h002;
  localparam [9:0] ADDR_EARLY_EXIT = 10'h00B;
  localparam [3:0] IDLE            = 4'd0;
  localparam [3:0] S_WAIT          = 4'd9;
  localparam [3:0] FINISH          = 4'd10;

  // Register writes
  wire exit_load;

  assign exit_load = reg_valid & reg_write & (reg_addr == ADDR_EARLY_EXIT);

  // The spare flops run on the free clock, so each holds through its mux.
  // The register block's clock gate is on whenever reg_valid is, and the
  // sequencer's whenever it is busy or started.
  sg13g2_mux2_1 u_enable_hold (.A0(exit_enable), .A1(reg_wdata[0]), .S(exit_load), .X(exit_enable_next));
  sg13g2_mux2_1 u_threshold_hold_0 (.A0(exit_threshold[0]), .A1(reg_wdata[8]), .S(exit_load), .X(exit_threshold_next[0]));
  sg13g2_mux2_1 u_threshold_hold_1 (.A0(exit_threshold[1]), .A1(reg_wdata[9]), .S(exit_load), .X(exit_threshold_next[1]));
  sg13g2_mux2_1 u_threshold_hold_2 (.A0(exit_threshold[2]), .A1(reg_wdata[10]), .S(exit_load), .X(exit_threshold_next[2]));
  sg13g2_mux2_1 u_threshold_hold_3 (.A0(exit_threshold[3]), .A1(reg_wdata[11]), .S(exit_load), .X(exit_threshold_next[3]));
  sg13g2_mux2_1 u_threshold_hold_4 (.A0(exit_threshold[4]), .A1(reg_wdata[12]), .S(exit_load), .X(exit_threshold_next[4]));
  sg13g2_mux2_1 u_threshold_hold_5 (.A0(exit_threshold[5]), .A1(reg_wdata[13]), .S(exit_load), .X(exit_threshold_next[5]));
  sg13g2_mux2_1 u_threshold_hold_6 (.A0(exit_threshold[6]), .A1(reg_wdata[14]), .S(exit_load), .X(exit_threshold_next[6]));
  sg13g2_mux2_1 u_threshold_hold_7 (.A0(exit_threshold[7]), .A1(reg_wdata[15]), .S(exit_load), .X(exit_threshold_next[7]));

  // Read data
  // The response register loads only while reg_valid is 1. Revision A reads
  // 0 in every bit that is set here and 1 in the ID bit that is cleared.
  wire read_id;
  wire read_status;
  wire read_exit;

  assign read_id     = reg_valid & (reg_addr == ADDR_ID);
  assign read_status = reg_valid & (reg_addr == ADDR_STATUS);
  assign read_exit   = reg_valid & (reg_addr == ADDR_EARLY_EXIT);

  assign response_next[0]    = (response_current[0] & ~read_id) | (read_exit & exit_enable);
  assign response_next[1]    = response_current[1] | read_id;
  assign response_next[3:2]  = response_current[3:2];
  assign response_next[4]    = response_current[4] | (read_status & early_exit);
  assign response_next[7:5]  = response_current[7:5];
  assign response_next[15:8] = response_current[15:8] | ({8{read_exit}} & exit_threshold);

  // Comparison and skip
  wire accept;
  wire exit_now;
  wire record;
  wire exit_skip;

  assign accept      = search_start & (state == IDLE) & ((owner == 2'd2) | (owner == 2'd3));
  assign exit_now    = exit_enable & (det_peak_code > exit_threshold);
  assign record      = (state == S_WAIT) & det_search_done & ~stop;
  assign exit_skip   = (state == S_WAIT) & det_search_done & exit_now;

  assign state_next     = exit_skip ? FINISH : state_current;
  assign hyp_index_next = exit_skip ? hyp_index : hyp_index_current;

  // Stop flop
  wire early_exit_load;
  wire early_exit_value;

  assign early_exit_load  = accept | record;
  assign early_exit_value = record & exit_now;

  sg13g2_mux2_1 u_early_exit_hold (.A0(early_exit), .A1(early_exit_value), .S(early_exit_load), .X(early_exit_next));

  // The join drives the issue stage from beside the sequencer, so it has
  // twice the drive of the gates around it
  sg13g2_or2_2 u_stop_join (.A(stop), .B(early_exit), .X(seq_stop));

endmodule
