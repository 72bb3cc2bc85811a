// Clock gate enables of the loader, pruner, packer, decision unit and register slice

// Loader
bind loader enable_probe #(.NAME("loader buffer"), .WIDTH(32), .FLOPS(2048)) u_probe_buffer (.clk(clk), .enable({gen_buffer[31].u_gate_buffer.enable, gen_buffer[30].u_gate_buffer.enable, gen_buffer[29].u_gate_buffer.enable, gen_buffer[28].u_gate_buffer.enable, gen_buffer[27].u_gate_buffer.enable, gen_buffer[26].u_gate_buffer.enable, gen_buffer[25].u_gate_buffer.enable, gen_buffer[24].u_gate_buffer.enable, gen_buffer[23].u_gate_buffer.enable, gen_buffer[22].u_gate_buffer.enable, gen_buffer[21].u_gate_buffer.enable, gen_buffer[20].u_gate_buffer.enable, gen_buffer[19].u_gate_buffer.enable, gen_buffer[18].u_gate_buffer.enable, gen_buffer[17].u_gate_buffer.enable, gen_buffer[16].u_gate_buffer.enable, gen_buffer[15].u_gate_buffer.enable, gen_buffer[14].u_gate_buffer.enable, gen_buffer[13].u_gate_buffer.enable, gen_buffer[12].u_gate_buffer.enable, gen_buffer[11].u_gate_buffer.enable, gen_buffer[10].u_gate_buffer.enable, gen_buffer[9].u_gate_buffer.enable, gen_buffer[8].u_gate_buffer.enable, gen_buffer[7].u_gate_buffer.enable, gen_buffer[6].u_gate_buffer.enable, gen_buffer[5].u_gate_buffer.enable, gen_buffer[4].u_gate_buffer.enable, gen_buffer[3].u_gate_buffer.enable, gen_buffer[2].u_gate_buffer.enable, gen_buffer[1].u_gate_buffer.enable, gen_buffer[0].u_gate_buffer.enable}));
bind loader enable_probe #(.NAME("loader front_header"), .WIDTH(1), .FLOPS(26)) u_probe_front_header (.clk(clk), .enable(u_gate_front_header.enable));
bind loader enable_probe #(.NAME("loader stage"), .WIDTH(1), .FLOPS(94)) u_probe_stage (.clk(clk), .enable(u_gate_stage.enable));
bind loader enable_probe #(.NAME("loader pair_low"), .WIDTH(1), .FLOPS(64)) u_probe_pair_low (.clk(clk), .enable(u_gate_pair_low.enable));
bind loader enable_probe #(.NAME("loader previous"), .WIDTH(1), .FLOPS(64)) u_probe_previous (.clk(clk), .enable(u_gate_previous.enable));
bind loader enable_probe #(.NAME("loader first_low"), .WIDTH(1), .FLOPS(32)) u_probe_first_low (.clk(clk), .enable(u_gate_first_low.enable));
bind loader enable_probe #(.NAME("loader bc_word"), .WIDTH(1), .FLOPS(64)) u_probe_bc_word (.clk(clk), .enable(u_gate_bc_word.enable));
bind loader enable_probe #(.NAME("loader rec_word"), .WIDTH(1), .FLOPS(64)) u_probe_rec_word (.clk(clk), .enable(u_gate_rec_word.enable));
bind loader enable_probe #(.NAME("loader count_word"), .WIDTH(1), .FLOPS(68)) u_probe_count_word (.clk(clk), .enable(u_gate_count_word.enable));
bind loader enable_probe #(.NAME("loader sum"), .WIDTH(1), .FLOPS(74)) u_probe_sum (.clk(clk), .enable(u_gate_sum.enable));
bind loader enable_probe #(.NAME("loader totals"), .WIDTH(1), .FLOPS(41)) u_probe_totals (.clk(clk), .enable(u_gate_totals.enable));
bind loader enable_probe #(.NAME("loader divider"), .WIDTH(1), .FLOPS(60)) u_probe_divider (.clk(clk), .enable(u_gate_divider.enable));
bind loader enable_probe #(.NAME("loader half_store"), .WIDTH(1), .FLOPS(188)) u_probe_half_store (.clk(clk), .enable(u_gate_half_store.enable));

// Pruner
bind pruner enable_probe #(.NAME("pruner valid"), .WIDTH(8), .FLOPS(512)) u_probe_valid (.clk(clk), .enable({gen_valid[7].u_gate_valid.enable, gen_valid[6].u_gate_valid.enable, gen_valid[5].u_gate_valid.enable, gen_valid[4].u_gate_valid.enable, gen_valid[3].u_gate_valid.enable, gen_valid[2].u_gate_valid.enable, gen_valid[1].u_gate_valid.enable, gen_valid[0].u_gate_valid.enable}));
bind pruner enable_probe #(.NAME("pruner mask0"), .WIDTH(8), .FLOPS(512)) u_probe_mask0 (.clk(clk), .enable({gen_mask_gate[7].u_gate_mask0.enable, gen_mask_gate[6].u_gate_mask0.enable, gen_mask_gate[5].u_gate_mask0.enable, gen_mask_gate[4].u_gate_mask0.enable, gen_mask_gate[3].u_gate_mask0.enable, gen_mask_gate[2].u_gate_mask0.enable, gen_mask_gate[1].u_gate_mask0.enable, gen_mask_gate[0].u_gate_mask0.enable}));
bind pruner enable_probe #(.NAME("pruner mask1"), .WIDTH(8), .FLOPS(512)) u_probe_mask1 (.clk(clk), .enable({gen_mask_gate[7].u_gate_mask1.enable, gen_mask_gate[6].u_gate_mask1.enable, gen_mask_gate[5].u_gate_mask1.enable, gen_mask_gate[4].u_gate_mask1.enable, gen_mask_gate[3].u_gate_mask1.enable, gen_mask_gate[2].u_gate_mask1.enable, gen_mask_gate[1].u_gate_mask1.enable, gen_mask_gate[0].u_gate_mask1.enable}));
bind pruner enable_probe #(.NAME("pruner settings"), .WIDTH(1), .FLOPS(162)) u_probe_settings (.clk(clk), .enable(u_gate_settings.enable));
bind pruner enable_probe #(.NAME("pruner write_entry"), .WIDTH(1), .FLOPS(41)) u_probe_write_entry (.clk(clk), .enable(u_gate_write_entry.enable));
bind pruner enable_probe #(.NAME("pruner distance (not gated)"), .WIDTH(1), .FLOPS(128)) u_probe_distance (.clk(clk), .enable(tag2));
bind pruner enable_probe #(.NAME("pruner sram enable"), .WIDTH(2), .FLOPS(0)) u_probe_sram (.clk(clk), .enable({gen_feature[1].u_sram.enable, gen_feature[0].u_sram.enable}));
bind pruner enable_probe #(.NAME("pruner sram read"), .WIDTH(1), .FLOPS(0)) u_probe_sram_read (.clk(clk), .enable(read_enable));
bind pruner enable_probe #(.NAME("pruner sram read of a word without a valid entry"), .WIDTH(1), .FLOPS(0)) u_probe_sram_discard (.clk(clk), .enable(read_enable && (valid[{sram_addr, 2'd0} +: 4] == 4'd0)));
bind pruner enable_probe #(.NAME("pruner sram 0 read of two invalid entries"), .WIDTH(1), .FLOPS(0)) u_probe_sram0_discard (.clk(clk), .enable(read_enable && (valid[{sram_addr, 2'b00} +: 2] == 2'd0)));
bind pruner enable_probe #(.NAME("pruner sram 1 read of two invalid entries"), .WIDTH(1), .FLOPS(0)) u_probe_sram1_discard (.clk(clk), .enable(read_enable && (valid[{sram_addr, 2'b10} +: 2] == 2'd0)));
bind pruner enable_probe #(.NAME("pruner sram read_data after a read (not gated)"), .WIDTH(1), .FLOPS(128)) u_probe_read_data (.clk(clk), .enable(tag1));

// Packer
bind packer enable_probe #(.NAME("packer entry"), .WIDTH(4), .FLOPS(268)) u_probe_entry (.clk(clk), .enable({gen_entry[3].u_gate_entry.enable, gen_entry[2].u_gate_entry.enable, gen_entry[1].u_gate_entry.enable, gen_entry[0].u_gate_entry.enable}));

// Decision unit
bind decision enable_probe #(.NAME("decision round"), .WIDTH(1), .FLOPS(87)) u_probe_round (.clk(clk), .enable(u_gate_round.enable));
bind decision enable_probe #(.NAME("decision feature_entry"), .WIDTH(1), .FLOPS(41)) u_probe_feature_entry (.clk(clk), .enable(u_gate_feature_entry.enable));

// Register slice
bind core_regs enable_probe #(.NAME("regs perf_running (not gated)"), .WIDTH(1), .FLOPS(33)) u_probe_perf_running (.clk(clk), .enable(clear || perf_on || lane_start));
