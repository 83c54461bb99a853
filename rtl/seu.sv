// SEU, the string and translate execution unit
//
// Operand beats are staged in a ring per operand, aligned into byte lanes with a table macro each, and
// scanned centrally for the first match. The progress unit commits or replays each beat and forms the
// result, and TR store lines leave through the store queue. The register file, AHB-Lite slave and memory
// BIST sit beside the core, and the L2 return bus passes through two flop stations. The block is built
// at 32 lanes, and at 16 lanes as seu16.

module seu
  import seu_pkg::*;
#(
  parameter int LANES = 32
) (
  // clocks and resets
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               ahb_hclk,
  input  logic               ahb_hresetn,

  // issue port
  input  logic               iss_valid,
  output logic               iss_ready,
  input  logic [1:0]         iss_op,
  input  logic [1:0]         iss_ctx,
  input  logic               iss_tload,
  input  logic [7:0]         iss_tag,
  input  logic [63:0]        iss_op1_addr,
  input  logic [63:0]        iss_op1_len,
  input  logic [63:0]        iss_op2_addr,
  input  logic [63:0]        iss_op2_len,
  input  logic [7:0]         iss_char,
  input  logic [32:0]        iss_par,

  // operand streams
  input  logic               ls_op1_valid,
  output logic               ls_op1_ready,
  input  logic               ls_op1_last,
  input  logic [8*LANES-1:0] ls_op1_data,
  input  logic [LANES-1:0]   ls_op1_par,
  input  logic               ls_op2_valid,
  output logic               ls_op2_ready,
  input  logic               ls_op2_last,
  input  logic [8*LANES-1:0] ls_op2_data,
  input  logic [LANES-1:0]   ls_op2_par,
  output logic               ls_op_stop,
  output logic [7:0]         ls_op_stop_tag,

  // result port
  output logic               res_valid,
  output logic [7:0]         res_tag,
  output logic [1:0]         res_cc,
  output logic               res_mchk,
  output logic [63:0]        res_op1_addr,
  output logic [63:0]        res_op1_len,
  output logic [63:0]        res_op2_addr,
  output logic [63:0]        res_op2_len,
  output logic [7:0]         res_fbyte,
  output logic [32:0]        res_par,

  // store port
  output logic               ls_st_valid,
  input  logic               ls_st_ready,
  output logic               ls_st_last,
  output logic [8*LANES-1:0] ls_st_data,
  output logic [LANES-1:0]   ls_st_par,
  output logic [LANES-1:0]   ls_st_be,

  // test
  input  logic               bist_mode,
  input  logic               bist_start,
  output logic               bist_done,
  output logic               bist_fail,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [31:0]        scan_in,
  output logic [31:0]        scan_out,

  // AHB-Lite
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,

  // L2 return pass-through
  input  logic [299:0]       l2r_in,
  output logic [299:0]       l2r_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int STAGE_MACROS = LANES / 2;

  // The lane offset of an address is taken as its low LANE_BITS bits, and the aligner, the length mask and
  // the pointer update are bit selects of it, so only powers of two can work. Only 16 and 32 are built.
  if ((LANES != 16) && (LANES != 32)) begin : g_lanes_illegal
    $fatal(1, "seu: LANES is %0d, but only 16 and 32 lanes are supported", LANES);
  end

  // scan chains are stitched after placement
  assign scan_out = 32'd0;

  // BIST mode changes only under reset, so the core and the collars take it from a register and the pin
  // does not reach the macro inputs in the same cycle
  logic bist_select;

  always_ff @(posedge core_clk) begin
    bist_select <= bist_mode;
  end

  // Clock gates
  //
  // Registers reset synchronously, so every gate is opened from the second cycle of a core reset by the
  // registered reset, and by BIST mode. scan_en opens them all in shift.
  logic reset_seen;
  logic gates_open;

  always_ff @(posedge core_clk) begin
    reset_seen <= !core_rst_n;
  end

  assign gates_open = reset_seen || bist_select;

  logic         setup;
  logic         control_active;
  logic         tr_active;
  logic         wake1;
  logic         wake2;
  logic         intake1_busy;
  logic         intake2_busy;
  logic [8:0]   entry_enable;
  logic         head_busy;

  logic             control_clk;
  logic             intake1_clk;
  logic             intake2_clk;
  logic             scan_clk;
  logic             progress_clk;
  logic             store_front_clk;
  logic             store_head_clk;
  logic [8:0]       store_entry_clk;
  logic             regs_clk;
  logic             bist_clk;
  logic [LANES-1:0] lane_clk;


  // register file, AHB-Lite slave and BIST

  logic              inj_arm;
  logic              inj_sticky;
  logic [3:0]        inj_check;
  logic [15:0]       inj_beat;
  logic              inj_sample;
  logic              inj_fired;
  logic              err_valid;
  logic [3:0]        err_check;
  logic [15:0]       err_beat;
  logic              mchk_valid;
  logic [3:0]        mchk_check;
  logic [7:0]        mchk_tag;

  logic              reg_valid;
  logic              reg_write;
  logic [11:2]       reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;

  logic                          lane_bist_cmd_valid;
  logic                          lane_bist_cmd_write;
  logic                          lane_bist_cmd_data;
  logic                          lane_bist_clear;
  logic [7:0]                    lane_bist_cmd_addr;
  logic                          stage_bist_cmd_valid;
  logic                          stage_bist_cmd_write;
  logic                          stage_bist_cmd_data;
  logic                          stage_bist_clear;
  logic [4:0]                    stage_bist_cmd_addr;
  logic [LANES+STAGE_MACROS-1:0] bist_inject;
  logic [LANES-1:0]              lane_fail;
  logic [LANES-1:0][7:0]         lane_fail_count;
  logic [LANES-1:0][7:0]         lane_fail_addr;
  logic [STAGE_MACROS-1:0]       stage_fail;
  logic [STAGE_MACROS-1:0][7:0]  stage_fail_count;
  logic [STAGE_MACROS-1:0][7:0]  stage_fail_addr;

  seu_ahb u_ahb (
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  seu_regs #(
    .LANES(LANES)
  ) u_regs (
    .core_clk(regs_clk),
    .bist_clk(bist_clk),
    .free_clk(core_clk),
    .bist_clocked(gates_open),
    .core_rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .inj_arm(inj_arm),
    .inj_sticky(inj_sticky),
    .inj_check(inj_check),
    .inj_beat(inj_beat),
    .inj_sample(inj_sample),
    .inj_fired(inj_fired),
    .err_valid(err_valid),
    .err_check(err_check),
    .err_beat(err_beat),
    .mchk_valid(mchk_valid),
    .mchk_check(mchk_check),
    .mchk_tag(mchk_tag),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lane_bist_cmd_valid(lane_bist_cmd_valid),
    .lane_bist_cmd_write(lane_bist_cmd_write),
    .lane_bist_cmd_data(lane_bist_cmd_data),
    .lane_bist_clear(lane_bist_clear),
    .lane_bist_cmd_addr(lane_bist_cmd_addr),
    .stage_bist_cmd_valid(stage_bist_cmd_valid),
    .stage_bist_cmd_write(stage_bist_cmd_write),
    .stage_bist_cmd_data(stage_bist_cmd_data),
    .stage_bist_clear(stage_bist_clear),
    .stage_bist_cmd_addr(stage_bist_cmd_addr),
    .bist_inject(bist_inject),
    .lane_fail(lane_fail),
    .lane_fail_count(lane_fail_count),
    .lane_fail_addr(lane_fail_addr),
    .stage_fail(stage_fail),
    .stage_fail_count(stage_fail_count),
    .stage_fail_addr(stage_fail_addr)
  );

  // control

  logic [1:0]           op;
  logic [1:0]           table_context;
  logic [7:0]           tag;
  logic [7:0]           character;
  logic                 character_parity;
  logic [255:0]         issue_fields;
  logic [31:0]          issue_parity;
  logic [63:0]          issue_remaining;
  logic [7:0]           issue_remaining_parity;
  logic [LANE_BITS-1:0] op1_offset;
  logic                 op_start;
  logic                 inject_active;
  logic [3:0]           inject_check;
  logic [15:0]          inject_beat;

  logic                 open1;
  logic [LANE_BITS-1:0] open1_offset;
  logic [63:0]          open1_length;
  logic                 hold1;
  logic                 finish1;
  logic                 launch_full1;
  logic                 launch_partial1;
  logic                 commit1;
  logic                 restart1;
  logic                 can_full1;
  logic                 can_partial1;
  logic [LANE_BITS:0]   full_lanes1;
  logic [LANE_BITS:0]   partial_lanes1;
  logic                 beat_last1;
  logic                 beat_spans1;
  logic                 stream_open1;
  logic                 last_taken1;
  logic                 drop_full1;

  logic                 open2;
  logic [LANE_BITS-1:0] open2_offset;
  logic [63:0]          open2_length;
  logic                 finish2;
  logic                 launch_full2;
  logic                 launch_partial2;
  logic                 commit2;
  logic                 restart2;
  logic                 can_full2;
  logic                 can_partial2;
  logic [LANE_BITS:0]   full_lanes2;
  logic [LANE_BITS:0]   partial_lanes2;
  logic                 beat_last2;
  logic                 beat_spans2;
  logic                 stream_open2;
  logic                 last_taken2;
  logic                 drop_full2;

  logic               hold_op1;
  logic               hold_op2;
  logic               load_table_address;
  logic [7:0]         table_address;
  logic               lookup;
  logic               table_read;
  logic               table_write;
  logic [8:0]         table_entry;
  logic [9*LANES-1:0] op2_aligned;

  logic               flush;
  logic               beat3_valid;
  logic               beat3_partial;
  logic               beat3_virtual;
  logic [LANE_BITS:0] beat3_lanes;
  logic [LANES-1:0]   beat3_mask1;
  logic [LANES-1:0]   beat3_mask2;
  logic [LANES-1:0]   beat3_mask;
  logic               beat4_valid;
  logic               beat4_partial;
  logic               beat4_virtual;
  logic [15:0]        beat4_index;
  logic [LANE_BITS:0] beat4_lanes1;
  logic               beat4_last1;
  logic               restore;

  logic         outcome_virtual;
  logic         beat_fail;
  logic [3:0]   fail_check;
  logic [15:0]  fail_beat;
  logic         beat_machine_check;
  logic         beat_commit;
  logic         beat_decided;
  logic [7:0]   run_commit;
  logic         progress_fired;
  logic         machine_check_result;
  logic         store_machine_check_result;

  logic         commit_line;
  logic         closing;
  logic [3:0]   queue_count;
  logic         store_pop;
  logic         store_error;
  logic [15:0]  store_error_line;
  logic         store_failed;
  logic         store_last_taken;
  logic         store_fired;

  seu_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk(core_clk),
    .control_clk(control_clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_select),
    .setup(setup),
    .active(control_active),
    .tr_active(tr_active),
    .wake1(wake1),
    .wake2(wake2),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_op(iss_op),
    .iss_ctx(iss_ctx),
    .iss_tload(iss_tload),
    .iss_tag(iss_tag),
    .iss_op1_addr(iss_op1_addr),
    .iss_op1_len(iss_op1_len),
    .iss_op2_addr(iss_op2_addr),
    .iss_op2_len(iss_op2_len),
    .iss_char(iss_char),
    .iss_par(iss_par),
    .ls_op_stop(ls_op_stop),
    .ls_op_stop_tag(ls_op_stop_tag),
    .inj_arm(inj_arm),
    .inj_sticky(inj_sticky),
    .inj_check(inj_check),
    .inj_beat(inj_beat),
    .inj_sample(inj_sample),
    .inj_fired(inj_fired),
    .err_valid(err_valid),
    .err_check(err_check),
    .err_beat(err_beat),
    .mchk_valid(mchk_valid),
    .mchk_check(mchk_check),
    .mchk_tag(mchk_tag),
    .op(op),
    .table_context(table_context),
    .tag(tag),
    .character(character),
    .character_parity(character_parity),
    .issue_fields(issue_fields),
    .issue_parity(issue_parity),
    .issue_remaining(issue_remaining),
    .issue_remaining_parity(issue_remaining_parity),
    .op1_offset(op1_offset),
    .op_start(op_start),
    .inject_active(inject_active),
    .inject_check(inject_check),
    .inject_beat(inject_beat),
    .open1(open1),
    .open1_offset(open1_offset),
    .open1_length(open1_length),
    .hold1(hold1),
    .finish1(finish1),
    .launch_full1(launch_full1),
    .launch_partial1(launch_partial1),
    .commit1(commit1),
    .restart1(restart1),
    .can_full1(can_full1),
    .can_partial1(can_partial1),
    .full_lanes1(full_lanes1),
    .partial_lanes1(partial_lanes1),
    .beat_last1(beat_last1),
    .beat_spans1(beat_spans1),
    .stream_open1(stream_open1),
    .last_taken1(last_taken1),
    .drop_full1(drop_full1),
    .open2(open2),
    .open2_offset(open2_offset),
    .open2_length(open2_length),
    .finish2(finish2),
    .launch_full2(launch_full2),
    .launch_partial2(launch_partial2),
    .commit2(commit2),
    .restart2(restart2),
    .can_full2(can_full2),
    .can_partial2(can_partial2),
    .full_lanes2(full_lanes2),
    .partial_lanes2(partial_lanes2),
    .stream_open2(stream_open2),
    .last_taken2(last_taken2),
    .drop_full2(drop_full2),
    .hold_op1(hold_op1),
    .hold_op2(hold_op2),
    .load_table_address(load_table_address),
    .table_address(table_address),
    .lookup(lookup),
    .table_read(table_read),
    .table_write(table_write),
    .table_entry(table_entry),
    .op2_aligned(op2_aligned),
    .flush(flush),
    .beat3_valid(beat3_valid),
    .beat3_partial(beat3_partial),
    .beat3_virtual(beat3_virtual),
    .beat3_lanes(beat3_lanes),
    .beat3_mask1(beat3_mask1),
    .beat3_mask2(beat3_mask2),
    .beat3_mask(beat3_mask),
    .beat4_valid(beat4_valid),
    .beat4_partial(beat4_partial),
    .beat4_virtual(beat4_virtual),
    .beat4_index(beat4_index),
    .beat4_lanes1(beat4_lanes1),
    .beat4_last1(beat4_last1),
    .restore(restore),
    .outcome_virtual(outcome_virtual),
    .beat_fail(beat_fail),
    .fail_check(fail_check),
    .fail_beat(fail_beat),
    .beat_machine_check(beat_machine_check),
    .beat_commit(beat_commit),
    .beat_decided(beat_decided),
    .progress_fired(progress_fired),
    .machine_check_result(machine_check_result),
    .store_machine_check_result(store_machine_check_result),
    .commit_line(commit_line),
    .closing(closing),
    .queue_count(queue_count),
    .store_error(store_error),
    .store_error_line(store_error_line),
    .store_failed(store_failed),
    .store_last_taken(store_last_taken),
    .store_fired(store_fired)
  );

  // intake, staging rings and window

  logic                   ring_write1;
  logic [4:0]             ring_write_address1;
  logic                   ring_read1;
  logic [4:0]             ring_read_address1;
  logic [9*LANES-1:0]     input_beat1;
  logic [9*LANES-1:0]     ring_beat1;
  logic [7:0]             from_ring1;
  logic [7:0]             use_held1;
  logic                   load_held1;
  logic [8*LANE_BITS-1:0] offset_select1;
  logic [9*LANES-1:0]     aligned1;

  logic                   ring_write2;
  logic [4:0]             ring_write_address2;
  logic                   ring_read2;
  logic [4:0]             ring_read_address2;
  logic [9*LANES-1:0]     input_beat2;
  logic [9*LANES-1:0]     ring_beat2;
  logic [7:0]             from_ring2;
  logic [7:0]             use_held2;
  logic                   load_held2;
  logic [8*LANE_BITS-1:0] offset_select2;
  logic [9*LANES-1:0]     aligned2;

  seu_intake #(
    .LANES(LANES)
  ) u_intake1 (
    .clk(intake1_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_n),
    .enable(!bist_select),
    .busy(intake1_busy),
    .stream_valid(ls_op1_valid),
    .stream_last(ls_op1_last),
    .stream_data(ls_op1_data),
    .stream_parity(ls_op1_par),
    .stream_ready(ls_op1_ready),
    .open(open1),
    .open_offset(open1_offset),
    .open_length(open1_length),
    .hold(hold1),
    .store_limit(op == OP_TR),
    .store_lines(queue_count),
    .store_pop(store_pop),
    .finish(finish1),
    .launch_full(launch_full1),
    .launch_partial(launch_partial1),
    .commit(commit1),
    .restart(restart1),
    .can_full(can_full1),
    .can_partial(can_partial1),
    .full_lanes(full_lanes1),
    .partial_lanes(partial_lanes1),
    .beat_last(beat_last1),
    .beat_spans(beat_spans1),
    .stream_open(stream_open1),
    .last_taken(last_taken1),
    .drop_full(drop_full1),
    .ring_write(ring_write1),
    .ring_write_address(ring_write_address1),
    .ring_read(ring_read1),
    .ring_read_address(ring_read_address1),
    .input_beat(input_beat1),
    .from_ring(from_ring1),
    .use_held(use_held1),
    .load_held(load_held1),
    .offset_select(offset_select1)
  );

  seu_intake #(
    .LANES(LANES)
  ) u_intake2 (
    .clk(intake2_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_n),
    .enable(!bist_select),
    .busy(intake2_busy),
    .stream_valid(ls_op2_valid),
    .stream_last(ls_op2_last),
    .stream_data(ls_op2_data),
    .stream_parity(ls_op2_par),
    .stream_ready(ls_op2_ready),
    .open(open2),
    .open_offset(open2_offset),
    .open_length(open2_length),
    .hold(1'b0),
    .store_limit(1'b0),
    .store_lines(4'd0),
    .store_pop(1'b0),
    .finish(finish2),
    .launch_full(launch_full2),
    .launch_partial(launch_partial2),
    .commit(commit2),
    .restart(restart2),
    .can_full(can_full2),
    .can_partial(can_partial2),
    .full_lanes(full_lanes2),
    .partial_lanes(partial_lanes2),
    .beat_last(beat_last2),
    .beat_spans(beat_spans2),
    .stream_open(stream_open2),
    .last_taken(last_taken2),
    .drop_full(drop_full2),
    .ring_write(ring_write2),
    .ring_write_address(ring_write_address2),
    .ring_read(ring_read2),
    .ring_read_address(ring_read_address2),
    .input_beat(input_beat2),
    .from_ring(from_ring2),
    .use_held(use_held2),
    .load_held(load_held2),
    .offset_select(offset_select2)
  );

  seu_stage #(
    .LANES(LANES)
  ) u_stage (
    .op1_clk(intake1_clk),
    .op2_clk(intake2_clk),
    .bist_clk(bist_clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_select),
    .op1_write(ring_write1),
    .op1_write_address(ring_write_address1),
    .op1_write_data(input_beat1),
    .op1_read(ring_read1),
    .op1_read_address(ring_read_address1),
    .op1_read_data(ring_beat1),
    .op2_write(ring_write2),
    .op2_write_address(ring_write_address2),
    .op2_write_data(input_beat2),
    .op2_read(ring_read2),
    .op2_read_address(ring_read_address2),
    .op2_read_data(ring_beat2),
    .bist_cmd_valid(stage_bist_cmd_valid),
    .bist_cmd_write(stage_bist_cmd_write),
    .bist_cmd_data(stage_bist_cmd_data),
    .bist_clear(stage_bist_clear),
    .bist_cmd_addr(stage_bist_cmd_addr),
    .bist_inject(bist_inject[LANES +: STAGE_MACROS]),
    .bist_fail(stage_fail),
    .bist_fail_count(stage_fail_count),
    .bist_fail_addr(stage_fail_addr)
  );

  seu_align #(
    .LANES(LANES)
  ) u_align1 (
    .clk(intake1_clk),
    .input_beat(input_beat1),
    .ring_beat(ring_beat1),
    .from_ring(from_ring1),
    .use_held(use_held1),
    .load_held(load_held1),
    .offset(offset_select1),
    .aligned(aligned1)
  );

  seu_align #(
    .LANES(LANES)
  ) u_align2 (
    .clk(intake2_clk),
    .input_beat(input_beat2),
    .ring_beat(ring_beat2),
    .from_ring(from_ring2),
    .use_held(use_held2),
    .load_held(load_held2),
    .offset(offset_select2),
    .aligned(aligned2)
  );

  // lanes

  logic [LANES-1:0]   equal_a;
  logic [LANES-1:0]   equal_b;
  logic [LANES-1:0]   terminator_a;
  logic [LANES-1:0]   terminator_b;
  logic [LANES-1:0]   function_a;
  logic [LANES-1:0]   function_b;
  logic [LANES-1:0]   op1_parity_error;
  logic [LANES-1:0]   op2_parity_error;
  logic [LANES-1:0]   stored_parity_error;
  logic [9*LANES-1:0] function_bytes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // the lane's macro clock and every register of the lane, edge 3 included, are on this gate
    seu_clock_gate u_gate (
      .clk(core_clk), .enable(control_active), .open(gates_open), .scan_en(scan_en), .gated_clk(lane_clk[lane])
    );

    seu_lane u_lane (
      .clk(lane_clk[lane]),
      .bist_clk(bist_clk),
      .rst_n(core_rst_n),
      .bist_mode(bist_select),
      .op1_in(aligned1[9*lane +: 9]),
      .op2_in(aligned2[9*lane +: 9]),
      .hold_op1(hold_op1),
      .hold_op2(hold_op2),
      .load_table_address(load_table_address),
      .table_address(table_address),
      .lookup(lookup),
      .table_read(table_read),
      .table_write(table_write),
      .table_context(table_context),
      .table_entry(table_entry),
      .terminator(character),
      .op2_aligned(op2_aligned[9*lane +: 9]),
      .equal_a(equal_a[lane]),
      .equal_b(equal_b[lane]),
      .terminator_a(terminator_a[lane]),
      .terminator_b(terminator_b[lane]),
      .function_a(function_a[lane]),
      .function_b(function_b[lane]),
      .op1_parity_error(op1_parity_error[lane]),
      .op2_parity_error(op2_parity_error[lane]),
      .stored_parity_error(stored_parity_error[lane]),
      .function_byte(function_bytes[9*lane +: 9]),
      .bist_cmd_valid(lane_bist_cmd_valid),
      .bist_cmd_write(lane_bist_cmd_write),
      .bist_cmd_data(lane_bist_cmd_data),
      .bist_clear(lane_bist_clear),
      .bist_cmd_addr(lane_bist_cmd_addr),
      .bist_inject(bist_inject[lane]),
      .bist_fail(lane_fail[lane]),
      .bist_fail_count(lane_fail_count[lane]),
      .bist_fail_addr(lane_fail_addr[lane])
    );
  end

  // scan, progress and store

  logic [LANES-1:0]   match;
  logic [LANES-1:0]   length_mask;
  logic [7:0]         run_out;
  logic [5:0]         check_fail;
  logic [9*LANES-1:0] scan_function_bytes;

  seu_scan #(
    .LANES(LANES)
  ) u_scan (
    .clk(scan_clk),
    .rst_n(core_rst_n),
    .op(op),
    .substring(character),
    .op_start(op_start),
    .restore(restore),
    .restore_run(run_commit),
    .flush(flush),
    .beat_valid(beat3_valid),
    .beat_partial(beat3_partial),
    .beat_virtual(beat3_virtual),
    .beat_lanes(beat3_lanes),
    .beat_mask1(beat3_mask1),
    .beat_mask2(beat3_mask2),
    .beat_mask(beat3_mask),
    .length_mask(length_mask),
    .equal_a(equal_a),
    .equal_b(equal_b),
    .terminator_a(terminator_a),
    .terminator_b(terminator_b),
    .function_a(function_a),
    .function_b(function_b),
    .op1_parity_error(op1_parity_error),
    .op2_parity_error(op2_parity_error),
    .stored_parity_error(stored_parity_error),
    .function_bytes(function_bytes),
    .match(match),
    .run_out(run_out),
    .check_fail(check_fail),
    .scan_function_bytes(scan_function_bytes)
  );

  seu_progress #(
    .LANES(LANES)
  ) u_progress (
    .clk(progress_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_n),
    .op(op),
    .tag(tag),
    .character(character),
    .character_parity(character_parity),
    .op_start(op_start),
    .issue_fields(issue_fields),
    .issue_parity(issue_parity),
    .issue_remaining(issue_remaining),
    .issue_remaining_parity(issue_remaining_parity),
    .length_mask(length_mask),
    .beat_valid(beat4_valid),
    .beat_partial(beat4_partial),
    .beat_virtual(beat4_virtual),
    .beat_index(beat4_index),
    .match(match),
    .run_out(run_out),
    .check_fail(check_fail),
    .function_bytes(scan_function_bytes),
    .flush(flush),
    .inject_active(inject_active),
    .inject_check(inject_check),
    .inject_beat(inject_beat),
    .inject_fired(progress_fired),
    .outcome_virtual(outcome_virtual),
    .beat_fail(beat_fail),
    .fail_check(fail_check),
    .fail_beat(fail_beat),
    .beat_machine_check(beat_machine_check),
    .beat_commit(beat_commit),
    .beat_decided(beat_decided),
    .run_commit(run_commit),
    .machine_check_result(machine_check_result),
    .store_machine_check_result(store_machine_check_result),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_cc(res_cc),
    .res_mchk(res_mchk),
    .res_op1_addr(res_op1_addr),
    .res_op1_len(res_op1_len),
    .res_op2_addr(res_op2_addr),
    .res_op2_len(res_op2_len),
    .res_fbyte(res_fbyte),
    .res_par(res_par)
  );

  seu_store #(
    .LANES(LANES)
  ) u_store (
    .clk(store_front_clk),
    .free_clk(core_clk),
    .head_clk(store_head_clk),
    .entry_clk(store_entry_clk),
    .front_active(tr_active),
    .entry_enable(entry_enable),
    .head_busy(head_busy),
    .rst_n(core_rst_n),
    .op_start(op_start),
    .offset(op1_offset),
    .beat_valid(beat4_valid),
    .flush(flush),
    .function_bytes(scan_function_bytes),
    .beat_lanes(beat4_lanes1),
    .beat_last(beat4_last1),
    .beat_virtual(beat4_virtual),
    .commit_line(commit_line),
    .closing(closing),
    .inject_active(inject_active),
    .inject_check(inject_check),
    .inject_beat(inject_beat),
    .inject_fired(store_fired),
    .queue_count(queue_count),
    .pop(store_pop),
    .store_error(store_error),
    .store_error_line(store_error_line),
    .store_failed(store_failed),
    .last_taken(store_last_taken),
    .ls_st_valid(ls_st_valid),
    .ls_st_ready(ls_st_ready),
    .ls_st_last(ls_st_last),
    .ls_st_data(ls_st_data),
    .ls_st_par(ls_st_par),
    .ls_st_be(ls_st_be)
  );

  // gates of the core groups

  seu_clock_gate u_gate_control (
    .clk(core_clk), .enable(control_active), .open(gates_open), .scan_en(scan_en), .gated_clk(control_clk)
  );

  seu_clock_gate u_gate_intake1 (
    .clk(core_clk), .enable(intake1_busy || wake1), .open(gates_open), .scan_en(scan_en), .gated_clk(intake1_clk)
  );

  seu_clock_gate u_gate_intake2 (
    .clk(core_clk), .enable(intake2_busy || wake2), .open(gates_open), .scan_en(scan_en), .gated_clk(intake2_clk)
  );

  // The scan stage's edge 4 registers carry TR's function bytes and lane checks too, so its gate runs for
  // every operation.
  seu_clock_gate u_gate_scan (
    .clk(core_clk), .enable(control_active), .open(gates_open), .scan_en(scan_en), .gated_clk(scan_clk)
  );

  seu_clock_gate u_gate_progress (
    .clk(core_clk), .enable(control_active || res_valid), .open(gates_open), .scan_en(scan_en),
    .gated_clk(progress_clk)
  );

  seu_clock_gate u_gate_store_front (
    .clk(core_clk), .enable(tr_active), .open(gates_open), .scan_en(scan_en), .gated_clk(store_front_clk)
  );

  for (genvar entry = 0; entry < 9; entry++) begin : g_store_entry
    seu_clock_gate u_gate (
      .clk(core_clk), .enable(entry_enable[entry]), .open(gates_open), .scan_en(scan_en),
      .gated_clk(store_entry_clk[entry])
    );
  end

  seu_clock_gate u_gate_store_head (
    .clk(core_clk), .enable(head_busy), .open(gates_open), .scan_en(scan_en), .gated_clk(store_head_clk)
  );

  seu_clock_gate u_gate_regs (
    .clk(core_clk), .enable(reg_valid || control_active), .open(gates_open), .scan_en(scan_en),
    .gated_clk(regs_clk)
  );

  seu_clock_gate u_gate_bist (
    .clk(core_clk), .enable(bist_select), .open(reset_seen), .scan_en(scan_en), .gated_clk(bist_clk)
  );


  // L2 return pass-through

  logic [299:0] l2r_middle;

  seu_l2r_station u_station1 (
    .clk(core_clk),
    .d(l2r_in),
    .q(l2r_middle)
  );

  seu_l2r_station u_station2 (
    .clk(core_clk),
    .d(l2r_middle),
    .q(l2r_out)
  );

endmodule
