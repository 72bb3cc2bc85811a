// Component labeler

module labeler (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    input  wire [7:0]  cfg_width,
    input  wire [12:0] cfg_height,
    input  wire        raster_stop,
    output wire        raster_stopped,
    output wire        page_open,
    output wire        labeler_idle,
    output wire        init_done,
    output wire [4:0]  events,
    output wire        cq_valid,
    input  wire        cq_ready,
    output wire [68:0] cq_header,
    input  wire        slot_req,
    input  wire        slot_we,
    input  wire [9:0]  slot_addr,
    output wire [63:0] slot_rdata,
    output wire        slot_yield,
    input  wire        slot_release,
    input  wire [5:0]  slot_release_id
);

    localparam S_IDLE        = 5'd0;
    localparam S_JOIN        = 5'd1;
    localparam S_LOAD_WAIT   = 5'd4;
    localparam S_LOAD_DATA   = 5'd5;
    localparam S_MERGE_WAIT  = 5'd7;
    localparam S_MERGE_DATA  = 5'd8;
    localparam S_OR_READ     = 5'd9;
    localparam S_OR_WAIT     = 5'd10;
    localparam S_OR_CAPTURE  = 5'd11;
    localparam S_OR_WRITE    = 5'd12;
    localparam S_NEW         = 5'd13;
    localparam S_ADD         = 5'd14;
    localparam S_EOL         = 5'd15;
    localparam S_WALK        = 5'd16;
    localparam S_CLOSE_WAIT  = 5'd17;
    localparam S_CLOSE_DATA  = 5'd18;
    localparam S_CLOSE_PUSH  = 5'd19;
    localparam S_LINE_DONE   = 5'd20;

    localparam FETCH_DEPTH = 3'd4;

    // Slot clearing after reset
    reg  [9:0] init_count;
    reg        init_finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 10'd0;
            init_finished <= 1'b0;
        end else if (!init_finished) begin
            init_count <= init_count + 10'd1;
            if (init_count == 10'd511) begin
                init_finished <= 1'b1;
            end
        end
    end

    assign init_done = init_finished;

    // Run extraction
    wire        run_push;
    wire [25:0] run_push_data;
    wire        run_full;
    wire        run_not_empty;
    wire [25:0] run_head;
    wire        run_pop;
    wire        page_done;
    wire        drop_event;
    wire        frame_event;
    wire        run_overflow_event;

    labeler_extract u_extract (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_n),
        .enable(init_finished),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .raster_stop(raster_stop),
        .page_done(page_done),
        .page_open(page_open),
        .raster_stopped(raster_stopped),
        .run_push(run_push),
        .run_data(run_push_data),
        .run_full(run_full),
        .drop_event(drop_event),
        .frame_event(frame_event),
        .overflow_event(run_overflow_event)
    );

    labeler_fifo #(
        .WIDTH(26),
        .DEPTH_LOG2(3)
    ) u_run_fifo (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_n),
        .push(run_push),
        .push_data(run_push_data),
        .pop(run_pop),
        .not_empty(run_not_empty),
        .full(run_full),
        .head(run_head)
    );

    // Engine state
    reg  [4:0]  state;
    reg  [12:0] line;
    reg         current_bank;
    reg  [9:0]  previous_count;
    reg  [9:0]  current_count;
    reg  [11:0] run_left;
    reg  [11:0] run_right;
    reg         joined;
    reg         page_end_pending;
    reg         final_walk;
    reg  [12:0] walk_bottom;

    // Entry of the target root
    reg         target_valid;
    reg         target_dirty;
    reg  [7:0]  target_root;
    reg  [11:0] target_left;
    reg  [11:0] target_right;
    reg  [12:0] target_top;
    reg  [10:0] target_count;
    reg  [5:0]  target_slot;
    reg         target_has_slot;
    reg         target_loading;

    reg  [7:0]  load_root;
    wire [63:0] label_read_data;
    reg  [7:0]  merge_root;
    reg  [5:0]  copy_source;
    reg  [3:0]  copy_word;
    reg  [3:0]  copy_end;
    reg  [63:0] copy_data;
    reg  [62:0] close_header;

    // Label roots and label sets
    wire [7:0]   root [0:255];
    reg  [255:0] used;
    reg  [255:0] continued;
    reg  [255:0] absorbed_now;
    reg  [255:0] absorbed_previous;

    // Slot states
    reg  [63:0] slot_free;
    reg  [63:0] slot_open;
    reg  [63:0] slot_clearing;
    reg         clear_active;
    reg  [5:0]  clear_slot;
    reg  [3:0]  clear_word;

    // Events
    reg         page_event;
    reg         overflow_event;
    reg         spill_event;

    // Open components and those the current line continued
    reg  [8:0]  open_count;
    reg  [8:0]  continued_count;

    // Previous-line run fetch
    reg  [9:0]  fetch_index;
    reg  [1:0]  fetch_pipe;
    reg  [2:0]  fetch_outstanding;
    wire        fetch_issue;
    wire        fetch_flush;
    wire        previous_not_empty;
    wire        previous_pop;
    wire        previous_exhausted;
    wire [31:0] runs_read_data [0:1];

    // End a walk once every component that the line did not continue has closed
    wire        walk_finished = open_count == continued_count;
    wire        walk_stopping = state == S_WALK && walk_finished;

    assign fetch_issue = state != S_EOL && state != S_LINE_DONE && !walk_stopping && fetch_index < previous_count && fetch_outstanding != FETCH_DEPTH;
    assign fetch_flush = ((state == S_EOL && !(target_valid && target_dirty)) || walk_stopping) && fetch_pipe == 2'b00;
    assign previous_exhausted = fetch_outstanding == 3'd0 && fetch_index == previous_count;

    // Previous-line runs, with the root looked up on arrival and kept compressed
    reg  [11:0] previous_left [0:3];
    reg  [11:0] previous_right [0:3];
    reg  [7:0]  previous_root [0:3];
    reg  [1:0]  previous_read_pointer;
    reg  [1:0]  previous_write_pointer;
    reg  [2:0]  previous_level;
    wire [31:0] fetched_run = runs_read_data[~current_bank];
    wire [7:0]  fetched_root = root[fetched_run[31:24]];
    wire        merging = state == S_MERGE_DATA;
    wire [7:0]  arriving_root = (merging && fetched_root == merge_root) ? target_root : fetched_root;
    integer entry;

    assign previous_not_empty = previous_level != 3'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_read_pointer <= 2'd0;
            previous_write_pointer <= 2'd0;
            previous_level <= 3'd0;
        end else if (fetch_flush) begin
            previous_read_pointer <= 2'd0;
            previous_write_pointer <= 2'd0;
            previous_level <= 3'd0;
        end else begin
            if (fetch_pipe[1]) begin
                previous_write_pointer <= previous_write_pointer + 2'd1;
            end
            if (previous_pop) begin
                previous_read_pointer <= previous_read_pointer + 2'd1;
            end
            if (fetch_pipe[1] && !previous_pop) begin
                previous_level <= previous_level + 3'd1;
            end else if (previous_pop && !fetch_pipe[1]) begin
                previous_level <= previous_level - 3'd1;
            end
        end
    end

    wire previous_clk;

    clock_gate u_gate_previous (
        .clk(clk),
        .enable(fetch_pipe[1] || merging),
        .test_enable(scan_en),
        .gated_clk(previous_clk)
    );

    always @(posedge previous_clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (merging && previous_root[entry] == merge_root) begin
                previous_root[entry] <= target_root;
            end
        end
        if (fetch_pipe[1]) begin
            previous_left[previous_write_pointer] <= fetched_run[11:0];
            previous_right[previous_write_pointer] <= fetched_run[23:12];
            previous_root[previous_write_pointer] <= arriving_root;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pipe <= 2'b00;
            fetch_outstanding <= 3'd0;
        end else begin
            fetch_pipe <= {fetch_pipe[0], fetch_issue};
            if (fetch_flush) begin
                fetch_outstanding <= 3'd0;
            end else if (fetch_issue && !previous_pop) begin
                fetch_outstanding <= fetch_outstanding + 3'd1;
            end else if (previous_pop && !fetch_issue) begin
                fetch_outstanding <= fetch_outstanding - 3'd1;
            end
        end
    end

    // Previous run at the head
    wire [11:0] head_left = previous_left[previous_read_pointer];
    wire [11:0] head_right = previous_right[previous_read_pointer];
    wire [7:0]  head_root = previous_root[previous_read_pointer];
    wire        head_used = used[head_root];
    wire        head_continued = continued[head_root];
    wire        head_before = {1'b0, head_right} + 13'd1 < {1'b0, run_left};
    wire        head_after = {1'b0, head_left} > {1'b0, run_right} + 13'd1;
    wire        head_extends = head_right > run_right;
    wire        head_is_target = target_valid && target_root == head_root;
    wire        walk_close = previous_not_empty && head_used && !head_continued;

    // Join decision
    wire join_finish = previous_exhausted || (previous_not_empty && !head_before && head_after);
    wire join_hit = previous_not_empty && !head_before && !head_after;
    wire join_same = join_hit && head_is_target;
    wire join_load = join_hit && !joined && !head_is_target;
    wire join_merge = join_hit && joined && !head_is_target;

    // Start the label read for the next run while adding this one
    wire [12:0] next_left = {1'b0, run_head[11:0]};
    wire [12:0] next_right = {1'b0, run_head[23:12]};
    wire        next_hit = previous_not_empty && !({1'b0, head_right} + 13'd1 < next_left) && !({1'b0, head_left} > next_right + 13'd1);
    wire        early_load = state == S_ADD && run_pop && !run_head[24] && next_hit && !head_is_target;

    // Look past the head to end a scan early
    wire [1:0]  second_pointer = previous_read_pointer + 2'd1;
    wire [11:0] second_left = previous_left[second_pointer];
    wire [11:0] second_right = previous_right[second_pointer];
    wire [7:0]  second_root = previous_root[second_pointer];
    wire        second_after = previous_level >= 3'd2 && {1'b0, second_left} > {1'b0, run_right} + 13'd1;
    wire        head_is_last = fetch_index == previous_count && fetch_outstanding == 3'd1;
    wire        scan_ends = head_extends || second_after || head_is_last;

    // The next run joins the head of the target and nothing past it
    wire        next_extends = {1'b0, head_right} > next_right;
    wire        next_second_after = previous_level >= 3'd2 && {1'b0, second_left} > next_right + 13'd1;
    wire        early_same = state == S_ADD && run_pop && !run_head[24] && next_hit && head_is_target && (next_extends || next_second_after || head_is_last);

    // Drop a head that ends before the next run, and load the root of the run behind it
    wire        next_before = previous_not_empty && {1'b0, head_right} + 13'd1 < next_left;
    wire        second_hit = previous_level >= 3'd2 && !({1'b0, second_right} + 13'd1 < next_left) && !({1'b0, second_left} > next_right + 13'd1);
    wire        skip_load = state == S_ADD && run_pop && !run_head[24] && next_before && second_hit && !(target_valid && target_root == second_root);

    // Register the allocation candidates
    // Every change of the label and slot sets lies two or more cycles before S_NEW, so the registered values are exact there.
    wire       lowest_label_found;
    wire [7:0] lowest_label;
    wire       lowest_slot_found;
    wire [5:0] lowest_slot;
    reg        label_available;
    reg  [7:0] free_label;
    reg        slot_available;
    reg  [5:0] free_slot;
    reg        all_slots_open;

    labeler_lowest #(
        .WIDTH_LOG2(8)
    ) u_free_label (
        .bits(~used),
        .found(lowest_label_found),
        .index(lowest_label)
    );

    labeler_lowest #(
        .WIDTH_LOG2(6)
    ) u_free_slot (
        .bits(slot_free),
        .found(lowest_slot_found),
        .index(lowest_slot)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_available <= 1'b0;
            free_label <= 8'd0;
            slot_available <= 1'b0;
            free_slot <= 6'd0;
            all_slots_open <= 1'b0;
        end else begin
            label_available <= lowest_label_found;
            free_label <= lowest_label;
            slot_available <= lowest_slot_found;
            free_slot <= lowest_slot;
            all_slots_open <= &slot_open;
        end
    end

    wire        new_component = state == S_NEW && label_available && (slot_available || all_slots_open);

    // Target fields, from the label read data in the add that follows a load
    wire [11:0] base_left = target_loading ? label_read_data[11:0] : target_left;
    wire [11:0] base_right = target_loading ? label_read_data[23:12] : target_right;
    wire [12:0] base_top = target_loading ? label_read_data[36:24] : target_top;
    wire [10:0] base_count = target_loading ? label_read_data[47:37] : target_count;
    wire [5:0]  base_slot = target_loading ? label_read_data[53:48] : target_slot;
    wire        base_has_slot = target_loading ? label_read_data[54] : target_has_slot;

    // Run added to the target
    wire [11:0] add_left = (run_left < base_left) ? run_left : base_left;
    wire [11:0] add_right = (run_right > base_right) ? run_right : base_right;
    wire [12:0] run_length = {1'b0, run_right} - {1'b0, run_left} + 13'd1;
    wire [12:0] add_sum = {2'b00, base_count} + run_length;
    wire [10:0] add_count = (add_sum > 13'd2047) ? 11'd2047 : add_sum[10:0];

    // Test for outgrowing one cycle ahead
    // S_ADD decides the run write on it, so it is registered in S_JOIN, S_LOAD_DATA or S_NEW from the entry being loaded.
    // An add straight after S_LOAD_WAIT has no such cycle and tests the label read data directly.
    wire        box_loading = state == S_LOAD_DATA;
    wire [11:0] box_left = box_loading ? label_read_data[11:0] : base_left;
    wire [11:0] box_right = box_loading ? label_read_data[23:12] : base_right;
    wire [12:0] box_top = box_loading ? label_read_data[36:24] : base_top;
    wire [12:0] span_box = {1'b0, box_right} - {1'b0, box_left};
    wire [12:0] span_right = {1'b0, box_right} - {1'b0, run_left};
    wire [12:0] span_left = {1'b0, run_right} - {1'b0, box_left};
    wire [12:0] span_run = {1'b0, run_right} - {1'b0, run_left};
    wire        wide_box = !span_box[12] && span_box >= 13'd32;
    wire        wide_right = !span_right[12] && span_right >= 13'd32;
    wire        wide_left = !span_left[12] && span_left >= 13'd32;
    wire        wide_run = span_run >= 13'd32;
    wire [12:0] add_height = line - box_top;
    wire        grow_test = wide_box || wide_right || wide_left || wide_run || add_height >= 13'd32;
    reg         add_outgrow;

    // Box after this add, grown by the next run, which starts right of this one
    wire [12:0] same_span_box = {1'b0, base_right} - {1'b0, base_left};
    wire [12:0] same_span_run = {1'b0, base_right} - {1'b0, run_left};
    wire [12:0] same_span_next = next_right - {1'b0, base_left};
    wire [12:0] same_span_both = next_right - {1'b0, run_left};
    wire        same_wide = (!same_span_box[12] && same_span_box >= 13'd32) || (!same_span_run[12] && same_span_run >= 13'd32) ||
                            (!same_span_next[12] && same_span_next >= 13'd32) || same_span_both >= 13'd32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_outgrow <= 1'b0;
        end else if (state == S_NEW) begin
            add_outgrow <= wide_run;
        end else if (early_same) begin
            add_outgrow <= same_wide || add_height >= 13'd32;
        end else if (state != S_ADD || target_loading) begin
            add_outgrow <= grow_test;
        end
    end

    // An add straight after a load writes its pixels before the outgrow test, into a slot that is then cleared
    wire        add_grows = target_loading ? grow_test : add_outgrow;
    wire        add_pixels = target_loading ? label_read_data[54] : (target_has_slot && !add_outgrow);

    // Run pixels in the slot row, wrapping at bit 31
    wire [31:0] from_left = 32'hFFFF_FFFF << run_left[4:0];
    wire [31:0] to_right = 32'hFFFF_FFFF >> (5'd31 - run_right[4:0]);
    wire [31:0] row_bits = (run_left[4:0] <= run_right[4:0]) ? (from_left & to_right) : (from_left | to_right);

    // Label table
    wire        label_enable;
    wire        label_write;
    wire [7:0]  label_address;
    wire [63:0] target_entry = {9'd0, target_has_slot, target_slot, target_count, target_top, target_right, target_left};

    // Write the old target back while a load waits for its data
    // The read data register samples the macro output at the same edge as this write, so the load still sees its own word.
    assign label_write = target_valid && target_dirty && (state == S_EOL || new_component || state == S_LOAD_WAIT);
    assign label_enable = label_write || early_load || skip_load || (state == S_JOIN && (join_load || join_merge)) || (state == S_WALK && walk_close);
    assign label_address = label_write ? target_root : (skip_load ? second_root : head_root);

    sram_sp #(
        .WORDS(256),
        .BITS(64)
    ) u_labels (
        .clk(clk),
        .scan_en(scan_en),
        .enable(label_enable),
        .write(label_write),
        .address(label_address),
        .write_data(target_entry),
        .write_mask(64'hFFFF_FFFF_FFFF_FFFF),
        .read_data(label_read_data)
    );

    wire [11:0] entry_left = label_read_data[11:0];
    wire [11:0] entry_right = label_read_data[23:12];
    wire [12:0] entry_top = label_read_data[36:24];
    wire [10:0] entry_count = label_read_data[47:37];
    wire [5:0]  entry_slot = label_read_data[53:48];
    wire        entry_has_slot = label_read_data[54];
    wire [8:0]  unused_entry_bits = label_read_data[63:55];

    // Merge of an absorbed root
    wire [11:0] merge_left = (entry_left < target_left) ? entry_left : target_left;
    wire [11:0] merge_right = (entry_right > target_right) ? entry_right : target_right;
    wire [12:0] merge_top = (entry_top < target_top) ? entry_top : target_top;
    wire [11:0] merge_sum = {1'b0, entry_count} + {1'b0, target_count};
    wire [10:0] merge_count = merge_sum[11] ? 11'd2047 : merge_sum[10:0];
    wire [12:0] merge_span_right = {1'b0, target_right} - {1'b0, entry_left};
    wire [12:0] merge_span_left = {1'b0, entry_right} - {1'b0, target_left};
    wire [12:0] merge_span_entry = {1'b0, entry_right} - {1'b0, entry_left};
    wire [12:0] merge_height = line - entry_top;
    wire        merge_wide = (!merge_span_right[12] && merge_span_right >= 13'd32) || (!merge_span_left[12] && merge_span_left >= 13'd32) || merge_span_entry >= 13'd32 || merge_height >= 13'd32;
    wire        merge_fits = !merge_wide && !wide_box && add_height < 13'd32;
    wire        merge_keep = target_has_slot && entry_has_slot && merge_fits;

    // Words of the absorbed rows, from its top word to the word of this line
    wire [5:0]  copy_span = {1'b0, merge_height[4:0]} + {5'd0, entry_top[0]};
    wire [3:0]  copy_words = (copy_span[5:1] >= 5'd15) ? 4'd15 : copy_span[4:1];

    // Closing walk
    wire [11:0] close_width = entry_right - entry_left;
    wire [12:0] close_height = walk_bottom - entry_top;
    wire close_large = close_width >= 12'd32 || close_height >= 13'd32;

    // Keep a symbol's slot, width - 1 and height - 1 in place of its right and bottom edges
    wire [11:0] close_right = entry_has_slot ? {1'b0, entry_slot, close_width[4:0]} : entry_right;
    wire [12:0] close_bottom = entry_has_slot ? {8'd0, close_height[4:0]} : walk_bottom;

    // Run pixels wait here for their slot SRAM, so that an add does not wait for the loader
    // A close, a copy and the start of a slot clear wait until every queued pixel write is in its slot.
    wire [1:0]  pixel_push;
    wire [1:0]  pixel_pop;
    wire [1:0]  pixel_full;
    wire [1:0]  pixel_not_empty;
    wire [41:0] pixel_head [0:1];
    wire        pixels_waiting = |pixel_not_empty;
    wire        add_blocked = add_pixels && pixel_full[base_slot[5]];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : gen_pixels
            assign pixel_push[side] = state == S_ADD && add_pixels && base_slot[5] == side && !pixel_full[side];

            labeler_fifo #(
                .WIDTH(42),
                .DEPTH_LOG2(2)
            ) u_pixels (
                .clk(clk),
                .scan_en(scan_en),
                .rst_n(rst_n),
                .push(pixel_push[side]),
                .push_data({base_slot[4:0], line[4:0], row_bits}),
                .pop(pixel_pop[side]),
                .not_empty(pixel_not_empty[side]),
                .full(pixel_full[side]),
                .head(pixel_head[side])
            );
        end
    endgenerate

    // Component queue
    wire queue_full;
    wire queue_not_empty;
    wire queue_push = state == S_CLOSE_PUSH && !queue_full && !pixels_waiting;
    wire [62:0] queue_head;

    labeler_fifo #(
        .WIDTH(63),
        .DEPTH_LOG2(4)
    ) u_queue (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_n),
        .push(queue_push),
        .push_data(close_header),
        .pop(cq_valid && cq_ready),
        .not_empty(queue_not_empty),
        .full(queue_full),
        .head(queue_head)
    );

    // Restore the header at the queue head
    wire        queue_generic = queue_head[62];
    wire [5:0]  queue_slot = queue_generic ? 6'd0 : queue_head[35:30];
    wire [11:0] queue_right = queue_generic ? queue_head[36:25] : queue_head[11:0] + {7'd0, queue_head[29:25]};
    wire [12:0] queue_bottom = queue_generic ? queue_head[49:37] : queue_head[24:12] + {8'd0, queue_head[41:37]};

    assign cq_header = {queue_slot, queue_head[62:50], queue_bottom, queue_right, queue_head[24:0]};
    assign cq_valid = queue_not_empty;

    // Engine slot accesses
    wire [63:0] slot_read_data [0:1];
    reg         engine_slot_request;
    reg         engine_slot_sram;
    reg         engine_slot_write;
    reg  [8:0]  engine_slot_address;
    reg  [63:0] engine_slot_data;

    always @(*) begin
        engine_slot_request = 1'b0;
        engine_slot_sram = target_slot[5];
        engine_slot_write = 1'b1;
        engine_slot_address = {target_slot[4:0], copy_word};
        engine_slot_data = copy_data;
        if (state == S_OR_READ && !pixels_waiting) begin
            engine_slot_request = 1'b1;
            engine_slot_sram = copy_source[5];
            engine_slot_write = 1'b0;
            engine_slot_address = {copy_source[4:0], copy_word};
        end
        if (state == S_OR_CAPTURE && !pixels_waiting) begin
            engine_slot_request = 1'b1;
            engine_slot_data = slot_read_data[copy_source[5]];
        end
        if (state == S_OR_WRITE && !pixels_waiting) begin
            engine_slot_request = 1'b1;
        end
    end

    // Read the next word of the absorbed slot while this one is written, when the two slots sit in different SRAMs
    wire        copy_ahead = state == S_OR_CAPTURE && !pixels_waiting && copy_source[5] != target_slot[5] && copy_word != copy_end;
    wire [3:0]  copy_next = copy_word + 4'd1;

    // Slot SRAM ports, the loader first
    wire [1:0]  loader_hit;
    wire [1:0]  engine_hit;
    wire [1:0]  clear_hit;
    wire        engine_granted = init_finished && !loader_hit[engine_slot_sram] && !pixels_waiting;
    wire        ahead_granted = init_finished && !loader_hit[copy_source[5]];
    wire        clear_granted = init_finished && !loader_hit[clear_slot[5]] && !engine_hit[clear_slot[5]] && !pixel_not_empty[clear_slot[5]];
    reg  [1:0]  loader_read_sram;

    // Hold the loader's clear writes while run pixels or a copy wait for the same SRAM
    // Only writes give way, because the loader's reads return at a fixed latency.
    assign slot_yield = slot_req && slot_we && (pixel_not_empty[slot_addr[9]] || (engine_slot_request && engine_slot_sram == slot_addr[9]) || (copy_ahead && copy_source[5] == slot_addr[9]));

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_slot
            wire        enable;
            wire        write;
            wire [8:0]  address;
            wire [63:0] data;
            wire [63:0] mask;

            wire        pixel_hit;
            wire        ahead_hit;
            wire [63:0] pixel_data;
            wire [63:0] engine_data;
            wire [8:0]  engine_address;

            assign loader_hit[bank] = slot_req && slot_addr[9] == bank && !slot_yield;

            // Drain this side's pixel writes first, the copy runs only once both sides are empty
            assign pixel_hit = init_finished && pixel_not_empty[bank];
            assign pixel_pop[bank] = pixel_hit && !loader_hit[bank];
            assign pixel_data = pixel_head[bank][32] ? {pixel_head[bank][31:0], 32'd0} : {32'd0, pixel_head[bank][31:0]};
            assign ahead_hit = copy_ahead && copy_source[5] == bank;
            assign engine_hit[bank] = pixel_hit || ahead_hit || (engine_slot_request && engine_slot_sram == bank);
            assign engine_data = pixel_hit ? pixel_data : engine_slot_data;
            assign engine_address = pixel_hit ? pixel_head[bank][41:33] : (ahead_hit ? {copy_source[4:0], copy_next} : engine_slot_address);
            assign clear_hit[bank] = clear_active && clear_slot[5] == bank;
            assign enable = !init_finished || loader_hit[bank] || engine_hit[bank] || clear_hit[bank];
            assign write = !init_finished || (loader_hit[bank] ? slot_we : (engine_hit[bank] ? (pixel_hit || (!ahead_hit && engine_slot_write)) : 1'b1));
            assign address = !init_finished ? init_count[8:0] : (loader_hit[bank] ? slot_addr[8:0] : (engine_hit[bank] ? engine_address : {clear_slot[4:0], clear_word}));
            assign data = (!init_finished || loader_hit[bank] || !engine_hit[bank]) ? 64'd0 : engine_data;
            assign mask = (!init_finished || loader_hit[bank] || !engine_hit[bank]) ? 64'hFFFF_FFFF_FFFF_FFFF : engine_data;

            sram_sp #(
                .WORDS(512),
                .BITS(64)
            ) u_sram (
                .clk(clk),
                .scan_en(scan_en),
                .enable(enable),
                .write(write),
                .address(address),
                .write_data(data),
                .write_mask(mask),
                .read_data(slot_read_data[bank])
            );
        end
    endgenerate

    always @(posedge clk) begin
        loader_read_sram <= {loader_read_sram[0], slot_addr[9]};
    end

    assign slot_rdata = slot_read_data[loader_read_sram[1]];

    // Line-run SRAMs
    wire runs_write = state == S_ADD && !add_blocked;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_runs
            wire is_current = current_bank == bank;

            sram_sp #(
                .WORDS(512),
                .BITS(32)
            ) u_sram (
                .clk(clk),
                .scan_en(scan_en),
                .enable(is_current ? runs_write : fetch_issue),
                .write(is_current),
                .address(is_current ? current_count[8:0] : fetch_index[8:0]),
                .write_data({target_root, run_right, run_left}),
                .write_mask(32'hFFFF_FFFF),
                .read_data(runs_read_data[bank])
            );
        end
    endgenerate

    // Slot state changes
    reg  [63:0] free_set;
    reg  [63:0] free_clear;
    reg  [63:0] open_set;
    reg  [63:0] open_clear;
    reg  [63:0] clearing_set;
    reg  [63:0] clearing_clear;
    wire        clear_done = clear_active && clear_granted && clear_word == 4'd15;

    always @(*) begin
        free_set = 64'd0;
        free_clear = 64'd0;
        open_set = 64'd0;
        open_clear = 64'd0;
        clearing_set = 64'd0;
        clearing_clear = 64'd0;
        if (new_component && slot_available) begin
            free_clear[free_slot] = 1'b1;
            open_set[free_slot] = 1'b1;
        end
        if (state == S_ADD && runs_write && base_has_slot && add_grows) begin
            open_clear[base_slot] = 1'b1;
            clearing_set[base_slot] = 1'b1;
        end
        if (state == S_MERGE_DATA && !merge_keep) begin
            if (target_has_slot) begin
                open_clear[target_slot] = 1'b1;
                clearing_set[target_slot] = 1'b1;
            end
            if (entry_has_slot) begin
                open_clear[entry_slot] = 1'b1;
                clearing_set[entry_slot] = 1'b1;
            end
        end
        if ((state == S_OR_CAPTURE || state == S_OR_WRITE) && engine_granted && copy_word == copy_end) begin
            open_clear[copy_source] = 1'b1;
            clearing_set[copy_source] = 1'b1;
        end
        if (queue_push && !close_header[62]) begin
            open_clear[close_header[35:30]] = 1'b1;
        end
        if (clear_done) begin
            clearing_clear[clear_slot] = 1'b1;
            free_set[clear_slot] = 1'b1;
        end
        if (slot_release) begin
            free_set[slot_release_id] = 1'b1;
        end
    end

    // Gate each set on the events that can change it
    // Every term is a state decode or a register, so the enables stay off the engine's next-state logic.
    wire slot_open_clk;
    wire slot_clearing_clk;
    wire slot_outgrow = state == S_ADD && (target_loading ? label_read_data[54] : (target_has_slot && add_outgrow));
    wire copy_last = (state == S_OR_CAPTURE || state == S_OR_WRITE) && copy_word == copy_end;
    wire clear_last = clear_active && clear_word == 4'd15;

    clock_gate u_gate_slot_open (
        .clk(clk),
        .enable(new_component || slot_outgrow || state == S_MERGE_DATA || copy_last || queue_push),
        .test_enable(scan_en),
        .gated_clk(slot_open_clk)
    );

    clock_gate u_gate_slot_clearing (
        .clk(clk),
        .enable(slot_outgrow || state == S_MERGE_DATA || copy_last || clear_last),
        .test_enable(scan_en),
        .gated_clk(slot_clearing_clk)
    );

    // The free set takes the clock in every cycle
    // Behind a gate, the simulator of the sign-off bench took its edge after the loader's slot_release
    // register had changed, so a released slot was never freed there.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= {64{1'b1}};
        end else begin
            slot_free <= (slot_free & ~free_clear) | free_set;
        end
    end

    always @(posedge slot_open_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_open <= 64'd0;
        end else begin
            slot_open <= (slot_open & ~open_clear) | open_set;
        end
    end

    always @(posedge slot_clearing_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_clearing <= 64'd0;
        end else begin
            slot_clearing <= (slot_clearing & ~clearing_clear) | clearing_set;
        end
    end

    // Clear freed slots, sixteen writes each
    wire       next_clear_found;
    wire [5:0] next_clear;

    labeler_lowest #(
        .WIDTH_LOG2(6)
    ) u_next_clear (
        .bits(slot_clearing),
        .found(next_clear_found),
        .index(next_clear)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            clear_slot <= 6'd0;
            clear_word <= 4'd0;
        end else if (!clear_active) begin
            if (next_clear_found && !pixels_waiting) begin
                clear_active <= 1'b1;
                clear_slot <= next_clear;
                clear_word <= 4'd0;
            end
        end else if (clear_granted) begin
            clear_word <= clear_word + 4'd1;
            if (clear_word == 4'd15) begin
                clear_active <= 1'b0;
            end
        end
    end

    // Engine
    assign run_pop = (state == S_IDLE || (state == S_ADD && runs_write)) && run_not_empty;
    assign previous_pop = (state == S_JOIN && previous_not_empty && (head_before || (join_same && !head_extends))) || ((state == S_LOAD_DATA || (state == S_LOAD_WAIT && scan_ends)) && !head_extends) || (early_same && !next_extends) || skip_load || (state == S_WALK && previous_not_empty);
    assign page_done = state == S_LINE_DONE && final_walk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            line <= 13'd0;
            current_bank <= 1'b0;
            previous_count <= 10'd0;
            current_count <= 10'd0;
            fetch_index <= 10'd0;
            joined <= 1'b0;
            page_end_pending <= 1'b0;
            final_walk <= 1'b0;
            walk_bottom <= 13'd0;
            target_valid <= 1'b0;
            target_dirty <= 1'b0;
            target_root <= 8'd0;
            target_left <= 12'd0;
            target_right <= 12'd0;
            target_top <= 13'd0;
            target_count <= 11'd0;
            target_slot <= 6'd0;
            target_has_slot <= 1'b0;
            target_loading <= 1'b0;
            run_left <= 12'd0;
            run_right <= 12'd0;
            load_root <= 8'd0;
            merge_root <= 8'd0;
            copy_source <= 6'd0;
            copy_word <= 4'd0;
            copy_end <= 4'd0;
            page_event <= 1'b0;
            overflow_event <= 1'b0;
            spill_event <= 1'b0;
        end else begin
            page_event <= 1'b0;
            overflow_event <= 1'b0;
            spill_event <= 1'b0;

            if (fetch_issue) begin
                fetch_index <= fetch_index + 10'd1;
            end

            case (state)
                S_JOIN: begin
                    if (join_finish) begin
                        if (joined) begin
                            state <= S_ADD;
                        end else begin
                            state <= S_NEW;
                        end
                    end else if (join_same) begin
                        joined <= 1'b1;
                        if (scan_ends) begin
                            state <= S_ADD;
                        end
                    end else if (join_load) begin
                        load_root <= head_root;
                        state <= S_LOAD_WAIT;
                    end else if (join_merge) begin
                        merge_root <= head_root;
                        state <= S_MERGE_WAIT;
                    end
                end

                S_LOAD_WAIT: begin
                    if (scan_ends) begin
                        target_valid <= 1'b1;
                        target_dirty <= 1'b0;
                        target_root <= load_root;
                        target_loading <= 1'b1;
                        joined <= 1'b1;
                        state <= S_ADD;
                    end else begin
                        state <= S_LOAD_DATA;
                    end
                end

                S_LOAD_DATA: begin
                    target_valid <= 1'b1;
                    target_dirty <= 1'b0;
                    target_root <= load_root;
                    target_left <= entry_left;
                    target_right <= entry_right;
                    target_top <= entry_top;
                    target_count <= entry_count;
                    target_slot <= entry_slot;
                    target_has_slot <= entry_has_slot;
                    joined <= 1'b1;
                    if (scan_ends) begin
                        state <= S_ADD;
                    end else begin
                        state <= S_JOIN;
                    end
                end

                S_MERGE_WAIT: begin
                    state <= S_MERGE_DATA;
                end

                S_MERGE_DATA: begin
                    target_dirty <= 1'b1;
                    target_left <= merge_left;
                    target_right <= merge_right;
                    target_top <= merge_top;
                    target_count <= merge_count;
                    target_has_slot <= merge_keep;
                    copy_source <= entry_slot;
                    copy_word <= entry_top[4:1];
                    copy_end <= entry_top[4:1] + copy_words;
                    if (merge_keep) begin
                        state <= S_OR_READ;
                    end else begin
                        state <= S_JOIN;
                    end
                end

                S_OR_READ: begin
                    if (engine_granted) begin
                        state <= S_OR_WAIT;
                    end
                end

                S_OR_WAIT: begin
                    state <= S_OR_CAPTURE;
                end

                S_OR_CAPTURE: begin
                    if (engine_granted) begin
                        copy_word <= copy_word + 4'd1;
                        if (copy_word == copy_end) begin
                            state <= S_JOIN;
                        end else if (copy_ahead && ahead_granted) begin
                            state <= S_OR_WAIT;
                        end else begin
                            state <= S_OR_READ;
                        end
                    end else begin
                        state <= S_OR_WRITE;
                    end
                end

                S_OR_WRITE: begin
                    if (engine_granted) begin
                        copy_word <= copy_word + 4'd1;
                        if (copy_word == copy_end) begin
                            state <= S_JOIN;
                        end else begin
                            state <= S_OR_READ;
                        end
                    end
                end

                S_NEW: begin
                    if (!label_available) begin
                        overflow_event <= 1'b1;
                        state <= S_IDLE;
                    end else if (new_component) begin
                        target_valid <= 1'b1;
                        target_dirty <= 1'b1;
                        target_root <= free_label;
                        target_left <= run_left;
                        target_right <= run_right;
                        target_top <= line;
                        target_count <= 11'd0;
                        target_slot <= free_slot;
                        target_has_slot <= slot_available;
                        state <= S_ADD;
                    end
                end

                S_ADD: begin
                    target_loading <= 1'b0;
                    if (target_loading) begin
                        target_left <= entry_left;
                        target_right <= entry_right;
                        target_top <= entry_top;
                        target_count <= entry_count;
                        target_slot <= entry_slot;
                        target_has_slot <= entry_has_slot;
                    end
                    if (runs_write) begin
                        target_dirty <= 1'b1;
                        target_left <= add_left;
                        target_right <= add_right;
                        target_count <= add_count;
                        if (add_grows) begin
                            target_has_slot <= 1'b0;
                        end
                        current_count <= current_count + 10'd1;
                        state <= S_IDLE;
                    end
                end

                S_EOL: begin
                    target_dirty <= 1'b0;
                    if (fetch_flush) begin
                        target_valid <= 1'b0;
                        fetch_index <= 10'd0;
                        if (walk_finished) begin
                            state <= S_LINE_DONE;
                        end else begin
                            state <= S_WALK;
                        end
                    end
                end

                S_WALK: begin
                    if (walk_close) begin
                        state <= S_CLOSE_WAIT;
                    end else if (fetch_flush || previous_exhausted) begin
                        state <= S_LINE_DONE;
                    end
                end

                S_CLOSE_WAIT: begin
                    state <= S_CLOSE_DATA;
                end

                S_CLOSE_DATA: begin
                    state <= S_CLOSE_PUSH;
                end

                S_CLOSE_PUSH: begin
                    if (queue_push) begin
                        spill_event <= close_header[62] && close_header[50];
                        state <= S_WALK;
                    end
                end

                S_LINE_DONE: begin
                    if (final_walk) begin
                        line <= 13'd0;
                        previous_count <= 10'd0;
                        fetch_index <= 10'd0;
                        current_count <= 10'd0;
                        final_walk <= 1'b0;
                        page_end_pending <= 1'b0;
                        page_event <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        current_bank <= ~current_bank;
                        previous_count <= current_count;
                        current_count <= 10'd0;
                        fetch_index <= 10'd0;
                        if (page_end_pending) begin
                            final_walk <= 1'b1;
                            walk_bottom <= line;
                            state <= S_WALK;
                        end else begin
                            line <= line + 13'd1;
                            state <= S_IDLE;
                        end
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase

            // Take the next run or line end
            if (run_pop) begin
                if (run_head[24]) begin
                    page_end_pending <= run_head[25];
                    walk_bottom <= line - 13'd1;
                    state <= S_EOL;
                end else begin
                    run_left <= run_head[11:0];
                    run_right <= run_head[23:12];
                    joined <= 1'b0;
                    if (early_load) begin
                        load_root <= head_root;
                        state <= S_LOAD_WAIT;
                    end else if (skip_load) begin
                        load_root <= second_root;
                        state <= S_LOAD_WAIT;
                    end else if (early_same) begin
                        joined <= 1'b1;
                        state <= S_ADD;
                    end else begin
                        state <= S_JOIN;
                    end
                end
            end
        end
    end

    // Count open and continued components
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_count <= 9'd0;
            continued_count <= 9'd0;
        end else if (page_done) begin
            open_count <= 9'd0;
            continued_count <= 9'd0;
        end else begin
            if (new_component) begin
                open_count <= open_count + 9'd1;
            end
            if (state == S_MERGE_DATA || (state == S_WALK && walk_close)) begin
                open_count <= open_count - 9'd1;
            end
            if (state == S_ADD && runs_write && !continued[target_root]) begin
                continued_count <= continued_count + 9'd1;
            end
            if (state == S_MERGE_DATA && continued[merge_root]) begin
                continued_count <= continued_count - 9'd1;
            end
            if (state == S_LINE_DONE) begin
                continued_count <= 9'd0;
            end
        end
    end

    // Label sets
    wire used_clk;
    wire continued_clk;
    wire absorbed_now_clk;
    wire absorbed_previous_clk;

    clock_gate u_gate_used (
        .clk(clk),
        .enable(new_component || state == S_WALK || state == S_LINE_DONE),
        .test_enable(scan_en),
        .gated_clk(used_clk)
    );

    clock_gate u_gate_continued (
        .clk(clk),
        .enable(state == S_ADD || state == S_LINE_DONE),
        .test_enable(scan_en),
        .gated_clk(continued_clk)
    );

    clock_gate u_gate_absorbed_now (
        .clk(clk),
        .enable(state == S_MERGE_DATA || state == S_LINE_DONE),
        .test_enable(scan_en),
        .gated_clk(absorbed_now_clk)
    );

    clock_gate u_gate_absorbed_previous (
        .clk(clk),
        .enable(state == S_LINE_DONE),
        .test_enable(scan_en),
        .gated_clk(absorbed_previous_clk)
    );

    always @(posedge used_clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= 256'd0;
        end else begin
            if (new_component) begin
                used[free_label] <= 1'b1;
            end
            if (state == S_WALK && walk_close) begin
                used[head_root] <= 1'b0;
            end
            if (state == S_LINE_DONE) begin
                if (final_walk) begin
                    used <= 256'd0;
                end else begin
                    // Free absorbed labels one line late, because runs of the merge line still name them
                    used <= used & ~absorbed_previous;
                end
            end
        end
    end

    always @(posedge continued_clk or negedge rst_n) begin
        if (!rst_n) begin
            continued <= 256'd0;
        end else begin
            if (state == S_ADD && runs_write) begin
                continued[target_root] <= 1'b1;
            end
            if (state == S_LINE_DONE) begin
                continued <= 256'd0;
            end
        end
    end

    always @(posedge absorbed_now_clk or negedge rst_n) begin
        if (!rst_n) begin
            absorbed_now <= 256'd0;
        end else begin
            if (state == S_MERGE_DATA) begin
                absorbed_now[merge_root] <= 1'b1;
            end
            if (state == S_LINE_DONE) begin
                absorbed_now <= 256'd0;
            end
        end
    end

    always @(posedge absorbed_previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            absorbed_previous <= 256'd0;
        end else if (state == S_LINE_DONE) begin
            if (final_walk) begin
                absorbed_previous <= 256'd0;
            end else begin
                absorbed_previous <= absorbed_now;
            end
        end
    end

    // Capture copied slot words and closing headers
    wire copy_data_clk;
    wire close_header_clk;

    clock_gate u_gate_copy_data (
        .clk(clk),
        .enable(state == S_OR_CAPTURE),
        .test_enable(scan_en),
        .gated_clk(copy_data_clk)
    );

    clock_gate u_gate_close_header (
        .clk(clk),
        .enable(state == S_CLOSE_DATA),
        .test_enable(scan_en),
        .gated_clk(close_header_clk)
    );

    always @(posedge copy_data_clk) begin
        if (state == S_OR_CAPTURE) begin
            copy_data <= slot_read_data[copy_source[5]];
        end
    end

    always @(posedge close_header_clk) begin
        if (state == S_CLOSE_DATA) begin
            close_header <= {!entry_has_slot, entry_count, !entry_has_slot && !close_large, close_bottom, close_right, entry_top, entry_left};
        end
    end

    // Label roots, sixteen labels a gate
    genvar group;
    genvar member;

    generate
        for (group = 0; group < 16; group = group + 1) begin : gen_root
            wire       root_clk;
            reg  [7:0] entries [0:15];
            integer    label;

            clock_gate u_gate_root (
                .clk(clk),
                .enable(state == S_MERGE_DATA || (new_component && free_label[7:4] == group)),
                .test_enable(scan_en),
                .gated_clk(root_clk)
            );

            // Compress roots on a merge, seed a new label
            always @(posedge root_clk) begin
                if (state == S_MERGE_DATA) begin
                    for (label = 0; label < 16; label = label + 1) begin
                        if (entries[label] == merge_root) begin
                            entries[label] <= target_root;
                        end
                    end
                end
                if (new_component && free_label[7:4] == group) begin
                    entries[free_label[3:0]] <= free_label;
                end
            end

            for (member = 0; member < 16; member = member + 1) begin : gen_member
                assign root[group * 16 + member] = entries[member];
            end
        end
    endgenerate

    assign events = {spill_event, overflow_event | run_overflow_event, frame_event, drop_event, page_event};
    assign labeler_idle = !page_open && !queue_not_empty && !pixels_waiting && slot_clearing == 64'd0;

endmodule
