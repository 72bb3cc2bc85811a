// Clock enable probes of the lane array

// Gate enables
bind lane_array enable_probe #(.NAME("lanes compare"), .WIDTH(16), .FLOPS(2048)) u_probe_compare (.clk(clk),
    .enable({gen_lane[15].u_lane.compare_open, gen_lane[14].u_lane.compare_open, gen_lane[13].u_lane.compare_open, gen_lane[12].u_lane.compare_open,
        gen_lane[11].u_lane.compare_open, gen_lane[10].u_lane.compare_open, gen_lane[9].u_lane.compare_open, gen_lane[8].u_lane.compare_open,
        gen_lane[7].u_lane.compare_open, gen_lane[6].u_lane.compare_open, gen_lane[5].u_lane.compare_open, gen_lane[4].u_lane.compare_open,
        gen_lane[3].u_lane.compare_open, gen_lane[2].u_lane.compare_open, gen_lane[1].u_lane.compare_open, gen_lane[0].u_lane.compare_open}));
bind lane_array enable_probe #(.NAME("lanes candidate"), .WIDTH(16), .FLOPS(784)) u_probe_candidate (.clk(clk),
    .enable({gen_lane[15].u_lane.candidate_open, gen_lane[14].u_lane.candidate_open, gen_lane[13].u_lane.candidate_open, gen_lane[12].u_lane.candidate_open,
        gen_lane[11].u_lane.candidate_open, gen_lane[10].u_lane.candidate_open, gen_lane[9].u_lane.candidate_open, gen_lane[8].u_lane.candidate_open,
        gen_lane[7].u_lane.candidate_open, gen_lane[6].u_lane.candidate_open, gen_lane[5].u_lane.candidate_open, gen_lane[4].u_lane.candidate_open,
        gen_lane[3].u_lane.candidate_open, gen_lane[2].u_lane.candidate_open, gen_lane[1].u_lane.candidate_open, gen_lane[0].u_lane.candidate_open}));
bind lane_array enable_probe #(.NAME("lanes near_word"), .WIDTH(2), .FLOPS(146)) u_probe_near_word (.clk(clk),
    .enable({gen_channel[1].near_open, gen_channel[0].near_open}));
bind lane_array enable_probe #(.NAME("lanes far_word"), .WIDTH(2), .FLOPS(146)) u_probe_far_word (.clk(clk),
    .enable({gen_channel[1].far_open, gen_channel[0].far_open}));
bind lane_array enable_probe #(.NAME("lanes tree"), .WIDTH(1), .FLOPS(560)) u_probe_tree (.clk(clk),
    .enable(tree_open));
bind lane_array enable_probe #(.NAME("lanes result"), .WIDTH(1), .FLOPS(34)) u_probe_result (.clk(clk),
    .enable(result_load));
bind lane_array enable_probe #(.NAME("lanes bank read_data"), .WIDTH(16), .FLOPS(1024)) u_probe_read_data (.clk(clk),
    .enable({gen_bank[15].u_sram.read_last, gen_bank[14].u_sram.read_last, gen_bank[13].u_sram.read_last, gen_bank[12].u_sram.read_last,
        gen_bank[11].u_sram.read_last, gen_bank[10].u_sram.read_last, gen_bank[9].u_sram.read_last, gen_bank[8].u_sram.read_last,
        gen_bank[7].u_sram.read_last, gen_bank[6].u_sram.read_last, gen_bank[5].u_sram.read_last, gen_bank[4].u_sram.read_last,
        gen_bank[3].u_sram.read_last, gen_bank[2].u_sram.read_last, gen_bank[1].u_sram.read_last, gen_bank[0].u_sram.read_last}));

// Bank accesses and reads for a lane without a candidate
bind lane_array enable_probe #(.NAME("lanes bank A_MEN"), .WIDTH(16), .FLOPS(0)) u_probe_bank_enable (.clk(clk),
    .enable({gen_bank[15].enable, gen_bank[14].enable, gen_bank[13].enable, gen_bank[12].enable,
        gen_bank[11].enable, gen_bank[10].enable, gen_bank[9].enable, gen_bank[8].enable,
        gen_bank[7].enable, gen_bank[6].enable, gen_bank[5].enable, gen_bank[4].enable,
        gen_bank[3].enable, gen_bank[2].enable, gen_bank[1].enable, gen_bank[0].enable}));
bind lane_array enable_probe #(.NAME("lanes bank reads"), .WIDTH(16), .FLOPS(0)) u_probe_bank_read (.clk(clk),
    .enable(lane_read_enable));
bind lane_array enable_probe #(.NAME("lanes empty reads"), .WIDTH(16), .FLOPS(0)) u_probe_empty_read (.clk(clk),
    .enable(lane_read_enable & ~{gen_lane[15].u_lane.current_valid, gen_lane[14].u_lane.current_valid, gen_lane[13].u_lane.current_valid, gen_lane[12].u_lane.current_valid,
        gen_lane[11].u_lane.current_valid, gen_lane[10].u_lane.current_valid, gen_lane[9].u_lane.current_valid, gen_lane[8].u_lane.current_valid,
        gen_lane[7].u_lane.current_valid, gen_lane[6].u_lane.current_valid, gen_lane[5].u_lane.current_valid, gen_lane[4].u_lane.current_valid,
        gen_lane[3].u_lane.current_valid, gen_lane[2].u_lane.current_valid, gen_lane[1].u_lane.current_valid, gen_lane[0].u_lane.current_valid}));
bind lane_array enable_probe #(.NAME("lanes rounds"), .WIDTH(1), .FLOPS(0)) u_probe_rounds (.clk(clk),
    .enable(issue));
