// Labeler clock enable probes

// Gate enables in the labeler
bind labeler enable_probe #(.NAME("labeler root"), .WIDTH(16), .FLOPS(2048)) u_probe_root (.clk(clk), .enable({gen_root[15].u_gate_root.enable, gen_root[14].u_gate_root.enable, gen_root[13].u_gate_root.enable, gen_root[12].u_gate_root.enable, gen_root[11].u_gate_root.enable, gen_root[10].u_gate_root.enable, gen_root[9].u_gate_root.enable, gen_root[8].u_gate_root.enable, gen_root[7].u_gate_root.enable, gen_root[6].u_gate_root.enable, gen_root[5].u_gate_root.enable, gen_root[4].u_gate_root.enable, gen_root[3].u_gate_root.enable, gen_root[2].u_gate_root.enable, gen_root[1].u_gate_root.enable, gen_root[0].u_gate_root.enable}));
bind labeler enable_probe #(.NAME("labeler used"), .FLOPS(256)) u_probe_used (.clk(clk), .enable(u_gate_used.enable));
bind labeler enable_probe #(.NAME("labeler continued"), .FLOPS(256)) u_probe_continued (.clk(clk), .enable(u_gate_continued.enable));
bind labeler enable_probe #(.NAME("labeler absorbed_now"), .FLOPS(256)) u_probe_absorbed_now (.clk(clk), .enable(u_gate_absorbed_now.enable));
bind labeler enable_probe #(.NAME("labeler absorbed_previous"), .FLOPS(256)) u_probe_absorbed_previous (.clk(clk), .enable(u_gate_absorbed_previous.enable));
bind labeler enable_probe #(.NAME("labeler close_header"), .FLOPS(63)) u_probe_close_header (.clk(clk), .enable(u_gate_close_header.enable));
bind labeler enable_probe #(.NAME("labeler copy_data"), .FLOPS(64)) u_probe_copy_data (.clk(clk), .enable(u_gate_copy_data.enable));
bind labeler enable_probe #(.NAME("labeler slot_open"), .FLOPS(64)) u_probe_slot_open (.clk(clk), .enable(u_gate_slot_open.enable));
bind labeler enable_probe #(.NAME("labeler slot_clearing"), .FLOPS(64)) u_probe_slot_clearing (.clk(clk), .enable(u_gate_slot_clearing.enable));
bind labeler enable_probe #(.NAME("labeler previous"), .FLOPS(128)) u_probe_previous (.clk(clk), .enable(u_gate_previous.enable));

// Gate enables in the FIFOs, one an entry, as each entry's gate takes them
bind labeler_fifo enable_probe #(.NAME(WIDTH == 63 ? "labeler queue entries" : (WIDTH == 42 ? "labeler pixel queue entries" : "labeler run fifo entries")), .WIDTH(DEPTH), .FLOPS(WIDTH * DEPTH)) u_probe_entries (.clk(clk), .enable(push ? (DEPTH'(1) << write_pointer) : DEPTH'(0)));

// Gate enables in the extractor
bind labeler_extract enable_probe #(.NAME("extract scan"), .FLOPS(41)) u_probe_scan (.clk(clk), .enable(u_gate_scan.enable));

// Groups left ungated, on their write conditions
bind labeler_extract enable_probe #(.NAME("extract scan_mask"), .FLOPS(32)) u_probe_scan_mask (.clk(clk), .enable(step_ok || scan_load));
bind labeler_extract enable_probe #(.NAME("extract output_data"), .FLOPS(26)) u_probe_output_data (.clk(clk), .enable(step_ok && needs_push));
bind labeler enable_probe #(.NAME("labeler target"), .FLOPS(63)) u_probe_target (.clk(clk), .enable(state == S_LOAD_DATA || state == S_MERGE_DATA || new_component || (state == S_ADD && (runs_write || target_loading))));
bind labeler enable_probe #(.NAME("labeler run"), .FLOPS(24)) u_probe_run (.clk(clk), .enable(run_pop));

// Label SRAM: enable, reads, cycles that take the read data
bind labeler enable_probe #(.NAME("labels sram enable")) u_probe_labels_enable (.clk(clk), .enable(label_enable));
bind labeler enable_probe #(.NAME("labels sram read")) u_probe_labels_read (.clk(clk), .enable(label_enable && !label_write));
bind labeler enable_probe #(.NAME("labels sram data taken")) u_probe_labels_taken (.clk(clk), .enable(state == S_LOAD_DATA || state == S_MERGE_DATA || state == S_CLOSE_DATA || (state == S_ADD && target_loading)));

// Line-run SRAMs: enable per bank, reads, and reads flushed unused (fetch_outstanding as ones, so open x 4 x cycles counts them)
bind labeler enable_probe #(.NAME("runs sram enable"), .WIDTH(2)) u_probe_runs_enable (.clk(clk), .enable(current_bank ? {runs_write, fetch_issue} : {fetch_issue, runs_write}));
bind labeler enable_probe #(.NAME("runs sram read")) u_probe_runs_read (.clk(clk), .enable(fetch_issue));
bind labeler enable_probe #(.NAME("runs sram read flushed"), .WIDTH(4)) u_probe_runs_flushed (.clk(clk), .enable(fetch_flush ? 4'(({1'b0, 4'b1111} << fetch_outstanding) >> 4) : 4'd0));

// Slot SRAMs: enable per bank, engine reads, loader reads, loader reads of words wholly outside the box
bind labeler enable_probe #(.NAME("slot sram enable"), .WIDTH(2)) u_probe_slot_enable (.clk(clk), .enable({2{!init_finished}} | loader_hit | engine_hit | clear_hit));
bind labeler enable_probe #(.NAME("slot sram engine read")) u_probe_slot_engine_read (.clk(clk), .enable(state == S_OR_READ && engine_granted));
bind labeler enable_probe #(.NAME("slot sram loader read")) u_probe_slot_loader_read (.clk(clk), .enable(slot_req && !slot_we));
bind loader enable_probe #(.NAME("slot sram loader read outside box")) u_probe_slot_outside (.clk(clk), .enable(slot_req && !slot_we && {1'b0, 4'(slot_addr[3:0] - cur_first)} > (({1'b0, cur_hlast} + {4'd0, cur_odd}) >> 1)));
