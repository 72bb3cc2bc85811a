// Lane round probe

`timescale 1ns/1ps

module round_probe #(
    parameter NUM_LANES = 16
) (
    input wire        clk,
    input wire        launch,
    input wire        issue,
    input wire [3:0]  word,
    input wire [15:0] bank_reads
);

    // Counts of the measured part of a case
    longint unsigned round_cycles;
    longint unsigned rounds;
    longint unsigned read_cycles;
    longint unsigned components;
    longint unsigned busiest_total;
    longint unsigned bank_cycles [0:15];
    longint unsigned component_cycles [0:15];
    longint unsigned component_rounds;
    bit              component_open;

    task automatic clear_counts();
        round_cycles = 0;
        rounds = 0;
        read_cycles = 0;
        components = 0;
        busiest_total = 0;
        component_rounds = 0;
        component_open = 1'b0;
        for (int bank = 0; bank < 16; bank++) begin
            bank_cycles[bank] = 0;
            component_cycles[bank] = 0;
        end
    endtask

    initial clear_counts();

    // Add the busiest bank and the busiest lane of the last component
    task automatic close_component();
        longint unsigned busiest;
        longint unsigned lane_count;

        if (!component_open) return;
        busiest = 0;
        lane_count = 0;
        for (int bank = 0; bank < 16; bank++) begin
            if (component_cycles[bank] % 16 != 0)
                jbig2_cls_tb.fail($sformatf("round probe: bank %0d read %0d cycles in one component", bank,
                                            component_cycles[bank]));
            if (component_cycles[bank] / 16 > busiest) busiest = component_cycles[bank] / 16;
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            longint unsigned count;
            count = 0;
            for (int bank = lane; bank < 16; bank += NUM_LANES) count += component_cycles[bank] / 16;
            if (count > lane_count) lane_count = count;
        end
        if (lane_count != component_rounds)
            jbig2_cls_tb.fail($sformatf("round probe: %0d rounds for a component whose busiest lane holds %0d candidates",
                                        component_rounds, lane_count));
        busiest_total += busiest;
        component_rounds = 0;
        for (int bank = 0; bank < 16; bank++) component_cycles[bank] = 0;
        component_open = 1'b0;
    endtask

    // Count rounds and bank reads while the bench measures a case
    always @(posedge clk) begin
        if (jbig2_cls_tb.case_measuring) begin
            if (launch) begin
                close_component();
                component_open = 1'b1;
                components++;
            end
            if (issue) round_cycles++;
            if (issue && word == 4'd0) begin
                rounds++;
                component_rounds++;
            end
            read_cycles += $countones(bank_reads);
            for (int bank = 0; bank < 16; bank++) begin
                bank_cycles[bank] += bank_reads[bank];
                component_cycles[bank] += bank_reads[bank];
            end
        end
    end

    initial forever begin
        @(jbig2_cls_tb.case_measuring);
        if (jbig2_cls_tb.case_measuring) clear_counts();
        else report();
    end

    // Report the case and check the comparisons against the model's count in setup word 13
    task automatic report();
        longint unsigned comparisons;
        longint unsigned expected;
        longint unsigned empty;
        string banks;

        close_component();
        comparisons = read_cycles / 16;
        expected = longint'(jbig2_cls_tb.setup_words[13]);
        empty = NUM_LANES * rounds - comparisons;
        banks = "";
        for (int bank = 0; bank < 16; bank++) banks = {banks, $sformatf(" %0d", bank_cycles[bank] / 16)};

        $display("[%0d] round probe %s: %0d comparisons in %0d rounds of %0d cycles, %0d components",
                 jbig2_cls_tb.clk_count, jbig2_cls_tb.case_name, comparisons, rounds, round_cycles, components);
        $display("[%0d] round probe %s: %0d of %0d lane-rounds empty", jbig2_cls_tb.clk_count, jbig2_cls_tb.case_name,
                 empty, NUM_LANES * rounds);
        if (components > 0)
            $display("[%0d] round probe %s: per component, busiest bank %0.2f candidates, mean bank %0.2f",
                     jbig2_cls_tb.clk_count, jbig2_cls_tb.case_name, real'(busiest_total) / components,
                     real'(comparisons) / 16.0 / components);
        $display("[%0d] round probe %s: candidates by bank%s", jbig2_cls_tb.clk_count, jbig2_cls_tb.case_name, banks);

        if (read_cycles % 16 != 0)
            jbig2_cls_tb.fail($sformatf("round probe: %0d bank read cycles, not whole candidates", read_cycles));
        if (round_cycles != 16 * rounds)
            jbig2_cls_tb.fail($sformatf("round probe: %0d round cycles for %0d rounds", round_cycles, rounds));
        if (comparisons != expected)
            jbig2_cls_tb.fail($sformatf("round probe: %0d comparisons, the case counts %0d", comparisons, expected));

        if (round_cycles > 0 &&
            (jbig2_cls_tb.case_name == "workload" || jbig2_cls_tb.case_name == "saturation"))
            $display("FIGURE round_comparisons_per_cycle_x100 %0d", (100 * comparisons + round_cycles / 2) / round_cycles);
    endtask

endmodule

bind lane_array round_probe #(
    .NUM_LANES(NUM_LANES)
) u_round_probe (
    .clk(clk),
    .launch(launch),
    .issue(issue),
    .word(word),
    .bank_reads(lane_read_enable)
);
