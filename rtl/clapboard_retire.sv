module clapboard_retire (
    input  logic             clk,
    input  logic             reset,

    input  logic [3:0]       cpl_valid,
    input  logic [31:0]      cpl_tag,

    input  logic [3:0]       i2_valid,
    input  logic [3:0][8:0]  i2_tag,
    input  logic [3:0][3:0]  i2_slot,
    input  logic [3:0][5:0]  i2_block,
    input  logic [3:0][15:0] i2_coverage,
    input  logic [3:0][5:0]  i2_write_planes,

    input  logic [3:0]       dispatched_valid,
    input  logic [3:0][7:0]  dispatched_tag,

    output logic [3:0]       rel_valid,
    output logic [127:0]     rel_data,

    output logic [8:0]       retire_pointer,
    output logic [2:0]       retire_count,
    output logic [3:0]       clear_valid,
    output logic [3:0][7:0]  clear_tag,
    output logic [3:0][3:0]  clear_slot,
    output logic [3:0][5:0]  clear_block
);

    // completion input register
    logic [3:0]      completion_valid;
    logic [3:0][7:0] completion_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            completion_valid <= '0;
        end else begin
            completion_valid <= cpl_valid;
        end
    end

    always_ff @(posedge clk) begin
        completion_tag <= cpl_tag;
    end

    // completion and dispatched bits are kept per bank (tag[1:0]) and word (tag[7:2]). Every bank
    // has its own word pointer, the word of its oldest tag not yet retired.
    logic [3:0][63:0] done;
    logic [3:0][63:0] dispatched;
    logic [3:0][5:0]  bank_word;

    // run of completed tags at the retire pointer
    logic [3:0] head_done;
    logic [3:0] run_done;
    logic [3:0] bank_retires;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            run_done[p] = head_done[2'(retire_pointer[1:0] + 2'(p))];
        end
    end

    always_comb begin
        if (!run_done[0]) begin
            retire_count = 3'd0;
        end else if (!run_done[1]) begin
            retire_count = 3'd1;
        end else if (!run_done[2]) begin
            retire_count = 3'd2;
        end else if (!run_done[3]) begin
            retire_count = 3'd3;
        end else begin
            retire_count = 3'd4;
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_retires[b] = 3'(2'(2'(b) - retire_pointer[1:0])) < retire_count;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            retire_pointer <= '0;
            bank_word <= '0;
        end else begin
            retire_pointer <= retire_pointer + 9'(retire_count);
            for (int b = 0; b < 4; b++) begin
                bank_word[b] <= bank_word[b] + 6'(bank_retires[b]);
            end
        end
    end

    // completion and dispatched bit updates
    logic [3:0][3:0]  completion_bank;
    logic [3:0][63:0] completion_word;
    logic [3:0][63:0] done_set;
    logic [3:0][63:0] dispatched_set;
    logic [3:0][63:0] retired;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                completion_bank[k][b] = completion_valid[k] & (completion_tag[k][1:0] == 2'(b));
            end
            for (int w = 0; w < 64; w++) begin
                completion_word[k][w] = completion_tag[k][7:2] == 6'(w);
            end
        end
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < 64; w++) begin
                done_set[b][w] = 1'b0;
                for (int k = 0; k < 4; k++) begin
                    done_set[b][w] = done_set[b][w] | (completion_bank[k][b] & completion_word[k][w]);
                end
                dispatched_set[b][w] = dispatched_valid[b] & (dispatched_tag[b][7:2] == 6'(w));
                retired[b][w] = bank_retires[b] & (bank_word[b] == 6'(w));
            end
        end
    end

    // A completion counts only for a dispatched tag that has not retired, and retirement wins
    // over a duplicate completion at the same edge.
    logic [3:0][63:0] done_merged;

    assign done_merged = done | (done_set & dispatched);

    always_ff @(posedge clk) begin
        if (reset) begin
            done <= '0;
            dispatched <= '0;
        end else begin
            done <= done_merged & ~retired;
            dispatched <= (dispatched | dispatched_set) & ~retired;
        end
    end

    // the completion bit at each bank's head word is registered a cycle ahead, so the retire
    // count comes from flops rather than from a 64:1 select.
    logic [3:0] head_stays;
    logic [3:0] head_advances;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            head_stays[b] = done_merged[b][bank_word[b]];
            head_advances[b] = done_merged[b][6'(bank_word[b] + 6'd1)];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_done <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                head_done[b] <= bank_retires[b] ? head_advances[b] : head_stays[b];
            end
        end
    end

    // descriptor write crossbar from the i2 lanes
    logic [3:0]       write_enable;
    logic [3:0][5:0]  write_address;
    logic [3:0][31:0] write_data;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_enable[b] = 1'b0;
            write_address[b] = '0;
            write_data[b] = '0;
            for (int k = 0; k < 4; k++) begin
                if (i2_valid[k] && i2_tag[k][1:0] == 2'(b)) begin
                    write_enable[b] = 1'b1;
                    write_address[b] = i2_tag[k][7:2];
                    write_data[b] = {i2_write_planes[k], i2_coverage[k], i2_block[k], i2_slot[k]};
                end
            end
        end
    end

    // descriptor banks, read at the retire edge
    logic [3:0][63:0] bank_data;

    clapboard_sram_64x64 u_descriptor_bank_0 (
        .clk           (clk),
        .read_enable   (bank_retires[0]),
        .read_address  (bank_word[0]),
        .read_data     (bank_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[0]),
        .write_data    ({32'd0, write_data[0]}),
        .write_mask    ({32'd0, 32'hffff_ffff})
    );

    clapboard_sram_64x64 u_descriptor_bank_1 (
        .clk           (clk),
        .read_enable   (bank_retires[1]),
        .read_address  (bank_word[1]),
        .read_data     (bank_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[1]),
        .write_data    ({32'd0, write_data[1]}),
        .write_mask    ({32'd0, 32'hffff_ffff})
    );

    clapboard_sram_64x64 u_descriptor_bank_2 (
        .clk           (clk),
        .read_enable   (bank_retires[2]),
        .read_address  (bank_word[2]),
        .read_data     (bank_data[2]),
        .write_enable  (write_enable[2]),
        .write_address (write_address[2]),
        .write_data    ({32'd0, write_data[2]}),
        .write_mask    ({32'd0, 32'hffff_ffff})
    );

    clapboard_sram_64x64 u_descriptor_bank_3 (
        .clk           (clk),
        .read_enable   (bank_retires[3]),
        .read_address  (bank_word[3]),
        .read_data     (bank_data[3]),
        .write_enable  (write_enable[3]),
        .write_address (write_address[3]),
        .write_data    ({32'd0, write_data[3]}),
        .write_mask    ({32'd0, 32'hffff_ffff})
    );

    // clear requests in the cycle after retirement, in tag order
    logic [1:0]       release_base;
    logic [3:0][31:0] descriptor;
    logic [3:0][31:0] unused_bank_high;

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_valid <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                clear_valid[k] <= 3'(k) < retire_count;
            end
        end
    end

    always_ff @(posedge clk) begin
        release_base <= retire_pointer[1:0];
        for (int k = 0; k < 4; k++) begin
            clear_tag[k] <= retire_pointer[7:0] + 8'(k);
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            descriptor[k] = bank_data[2'(release_base + 2'(k))][31:0];
            clear_slot[k] = descriptor[k][3:0];
            clear_block[k] = descriptor[k][9:4];
        end
        for (int b = 0; b < 4; b++) begin
            unused_bank_high[b] = bank_data[b][63:32];
        end
    end

    // release register
    always_ff @(posedge clk) begin
        if (reset) begin
            rel_valid <= '0;
        end else begin
            rel_valid <= clear_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (clear_valid[k]) begin
                rel_data[32*k +: 32] <= descriptor[k];
            end
        end
    end

    // checks, which start after the first reset
    logic checks_on;

    initial begin
        checks_on = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_on <= 1'b1;
        end
    end

    // invariants
    logic [3:0][5:0] expected_word;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            expected_word[b] = retire_pointer[7:2] + 6'(2'(b) < retire_pointer[1:0]);
        end
    end

    completion_only_when_dispatched: assert property (@(posedge clk) disable iff (reset || !checks_on)
        (done & ~dispatched) == '0);

    for (genvar b = 0; b < 4; b++) begin : gen_head_check
        head_done_matches: assert property (@(posedge clk) disable iff (reset || !checks_on)
            head_done[b] == done[b][bank_word[b]]);
    end

    release_lanes_from_lane_zero: assert property (@(posedge clk) disable iff (reset || !checks_on)
        (clear_valid & (clear_valid + 4'd1)) == '0);

    for (genvar b = 0; b < 4; b++) begin : gen_bank_check
        bank_word_follows_pointer: assert property (@(posedge clk) disable iff (reset || !checks_on)
            bank_word[b] == expected_word[b]);
        descriptor_read_not_overwritten: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !(write_enable[b] && bank_retires[b] && write_address[b] == bank_word[b]));
        dispatch_lane_carries_group: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !dispatched_valid[b] || dispatched_tag[b][1:0] == 2'(b));
        dispatched_once: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !dispatched_valid[b] || !dispatched[b][dispatched_tag[b][7:2]]);
    end

    for (genvar k = 0; k < 4; k++) begin : gen_lane_check
        descriptor_tag_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !i2_valid[k] || 9'(i2_tag[k] - retire_pointer) < 9'd256);
    end

endmodule
