module clapboard_scoreboard (
    input  logic             clk,
    input  logic             reset,

    input  logic [3:0]       i2_valid,
    input  logic [3:0][8:0]  i2_tag,
    input  logic [3:0][3:0]  i2_slot,
    input  logic [3:0][5:0]  i2_block,
    input  logic [3:0][15:0] i2_coverage,
    input  logic [3:0][23:0] i2_thread_group,
    input  logic [3:0][5:0]  i2_read_planes,
    input  logic [3:0][5:0]  i2_write_planes,
    input  logic [3:0]       i2_barrier_valid,
    input  logic [3:0][8:0]  i2_barrier_tag,

    input  logic [8:0]       retire_pointer,
    input  logic [3:0]       clear_valid,
    input  logic [3:0][7:0]  clear_tag,
    input  logic [3:0][3:0]  clear_slot,
    input  logic [3:0][5:0]  clear_block,

    output logic [3:0]       d_valid,
    output logic [3:0][8:0]  d_tag,
    output logic [3:0][23:0] d_thread_group,
    output logic [3:0][15:0] d_coverage,
    output logic [3:0]       d_wait,
    output logic [3:0][8:0]  d_wait_tag
);

    // stage s registers
    logic [3:0]           s_valid;
    logic [3:0][8:0]      s_tag;
    logic [3:0][23:0]     s_thread_group;
    logic [3:0][15:0]     s_coverage;
    logic [3:0][5:0]      s_lane_planes;
    logic [3:0][5:0]      s_write_planes;
    logic [3:0][1:0]      s_bank;
    logic [3:0][1:0]      s_record;
    logic [3:0]           s_record_valid;
    logic [3:0]           s_group_writer;
    logic [3:0][8:0]      s_group_tag;
    logic [3:0][5:0]      s_group_planes;
    logic [3:0]           s_barrier_valid;
    logic [3:0][8:0]      s_barrier_tag;
    logic [3:0]           s_youngest_writer;
    logic [3:0][5:0]      s_address;
    logic [3:0][3:0]      s_bypass;

    // record selects and writers of stage s, decoded while the macros are read
    logic [3:0][3:0][3:0] s_record_select;
    logic [3:0][3:0][3:0] s_write_select;
    logic [3:0][3:0]      s_write_mask;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                for (int q = 0; q < 4; q++) begin
                    s_record_select[k][b][q] = s_bank[k] == 2'(b) && s_record[k] == 2'(q);
                    s_write_select[b][q][k] = s_valid[k] && s_youngest_writer[k] && s_record_select[k][b][q];
                end
            end
        end
        for (int b = 0; b < 4; b++) begin
            for (int q = 0; q < 4; q++) begin
                s_write_mask[b][q] = s_write_select[b][q] != 4'd0;
            end
        end
    end

    // i2 lane addressing
    logic [3:0][1:0] lane_bank;
    logic [3:0][5:0] lane_word;
    logic [3:0][1:0] lane_record;
    logic [3:0][9:0] lane_position;
    logic [3:0]      lane_writes;

    for (genvar k = 0; k < 4; k++) begin : g_lane
        assign lane_bank[k] = {i2_block[k][4], i2_block[k][1]};
        assign lane_word[k] = {i2_slot[k], i2_block[k][5], i2_block[k][2]};
        assign lane_record[k] = {i2_block[k][3], i2_block[k][0]};
        assign lane_position[k] = {i2_slot[k], i2_block[k]};
        assign lane_writes[k] = i2_valid[k] & (i2_write_planes[k] != 6'd0);
    end

    // writers of the same position inside the group
    logic [3:0]      group_writer;
    logic [3:0][8:0] group_tag;
    logic [3:0][5:0] group_planes;
    logic [3:0]      youngest_writer;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            group_writer[k] = 1'b0;
            group_tag[k] = 9'd0;
            group_planes[k] = 6'd0;
            youngest_writer[k] = lane_writes[k];
            for (int j = 0; j < 4; j++) begin
                if (j < k && lane_writes[j] && lane_position[j] == lane_position[k]) begin
                    group_writer[k] = 1'b1;
                    group_tag[k] = i2_tag[j];
                    group_planes[k] = group_planes[k] | i2_write_planes[j];
                end
                if (j > k && lane_writes[j] && lane_position[j] == lane_position[k]) begin
                    youngest_writer[k] = 1'b0;
                end
            end
        end
    end

    // lane to bank crossbar
    logic [3:0][3:0]      bank_lanes;
    logic [3:0]           read_enable;
    logic [3:0][5:0]      read_address;
    logic [3:0][3:0]      bypass_hit;
    logic [3:0][3:0][3:0] record_select;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_address[b] = 6'd0;
            for (int k = 0; k < 4; k++) begin
                bank_lanes[b][k] = i2_valid[k] && lane_bank[k] == 2'(b);
                read_address[b] = read_address[b] | (lane_word[k] & {6{bank_lanes[b][k]}});
            end
            read_enable[b] = bank_lanes[b] != 4'd0;
            for (int q = 0; q < 4; q++) begin
                bypass_hit[b][q] = s_write_mask[b][q] && s_address[b] == read_address[b];
            end
        end
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                for (int q = 0; q < 4; q++) begin
                    record_select[k][b][q] = lane_bank[k] == 2'(b) && lane_record[k] == 2'(q);
                end
            end
        end
    end

    // valid bits and owner flags
    logic [3:0][3:0] read_valid;
    logic [3:0]      record_valid;
    logic [3:0]      owner_write;
    logic [3:0][7:0] owner_write_tag;
    logic [3:0]      owner_clear;
    logic [3:0][7:0] writer_tag;

    for (genvar k = 0; k < 4; k++) begin : g_owner
        assign owner_write[k] = s_valid[k];
        assign owner_write_tag[k] = s_tag[k][7:0];
        assign owner_clear[k] = s_valid[k] & s_youngest_writer[k] & s_record_valid[k];
    end

    clapboard_valid_owner u_valid_owner (
        .clk               (clk),
        .reset             (reset),
        .read_address      (read_address),
        .read_valid        (read_valid),
        .clear_valid       (clear_valid),
        .clear_tag         (clear_tag),
        .clear_slot        (clear_slot),
        .clear_block       (clear_block),
        .set_address       (s_address),
        .set_mask          (s_write_mask),
        .owner_write       (owner_write),
        .owner_write_tag   (owner_write_tag),
        .owner_write_value (s_youngest_writer),
        .owner_clear       (owner_clear),
        .owner_clear_tag   (writer_tag)
    );

    // the valid bit as it stands after this edge, with the sets of the group in stage s
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            record_valid[k] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                for (int q = 0; q < 4; q++) begin
                    record_valid[k] = record_valid[k] | (record_select[k][b][q] & (read_valid[b][q] | bypass_hit[b][q]));
                end
            end
        end
    end

    // i2 to s
    always_ff @(posedge clk) begin
        if (reset) begin
            s_valid <= 4'd0;
        end else begin
            s_valid <= i2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s_tag <= i2_tag;
        s_thread_group <= i2_thread_group;
        s_coverage <= i2_coverage;
        s_bank <= lane_bank;
        s_record <= lane_record;
        s_record_valid <= record_valid;
        s_group_writer <= group_writer;
        s_group_tag <= group_tag;
        s_group_planes <= group_planes;
        s_barrier_valid <= i2_barrier_valid;
        s_barrier_tag <= i2_barrier_tag;
        s_youngest_writer <= youngest_writer;
        s_address <= read_address;
        s_bypass <= bypass_hit;
        for (int k = 0; k < 4; k++) begin
            s_lane_planes[k] <= i2_read_planes[k] | i2_write_planes[k];
            s_write_planes[k] <= i2_write_planes[k];
        end
    end

    // record banks
    logic [3:0][63:0] read_data;
    logic [3:0]       write_enable;
    logic [3:0][63:0] write_data;
    logic [3:0][63:0] write_bits;

    clapboard_sram_64x64 u_record_bank_0 (
        .clk           (clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[0]),
        .read_data     (read_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (s_address[0]),
        .write_data    (write_data[0]),
        .write_mask    (write_bits[0])
    );

    clapboard_sram_64x64 u_record_bank_1 (
        .clk           (clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[1]),
        .read_data     (read_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (s_address[1]),
        .write_data    (write_data[1]),
        .write_mask    (write_bits[1])
    );

    clapboard_sram_64x64 u_record_bank_2 (
        .clk           (clk),
        .read_enable   (read_enable[2]),
        .read_address  (read_address[2]),
        .read_data     (read_data[2]),
        .write_enable  (write_enable[2]),
        .write_address (s_address[2]),
        .write_data    (write_data[2]),
        .write_mask    (write_bits[2])
    );

    clapboard_sram_64x64 u_record_bank_3 (
        .clk           (clk),
        .read_enable   (read_enable[3]),
        .read_address  (read_address[3]),
        .read_data     (read_data[3]),
        .write_enable  (write_enable[3]),
        .write_address (s_address[3]),
        .write_data    (write_data[3]),
        .write_mask    (write_bits[3])
    );

    // bypass of the previous group's write
    // the macro returns the old word when it is read at the edge that writes it.
    logic [3:0][3:0][15:0] bank_record;
    logic [3:0][3:0][15:0] bypass_record;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int q = 0; q < 4; q++) begin
                bank_record[b][q] = s_bypass[b][q] ? bypass_record[b][q] : read_data[b][16*q +: 16];
            end
        end
    end

    // per-lane resolve
    logic [3:0]      lane_wait;
    logic [3:0][8:0] lane_wait_tag;
    logic [3:0][5:0] store_planes;

    for (genvar k = 0; k < 4; k++) begin : g_resolve
        clapboard_lane_resolve u_resolve (
            .bank_record    (bank_record),
            .record_select  (s_record_select[k]),
            .record_valid   (s_record_valid[k]),
            .tag            (s_tag[k]),
            .retire_pointer (retire_pointer[7:0]),
            .lane_planes    (s_lane_planes[k]),
            .write_planes   (s_write_planes[k]),
            .group_writer   (s_group_writer[k]),
            .group_tag      (s_group_tag[k]),
            .group_planes   (s_group_planes[k]),
            .barrier_valid  (s_barrier_valid[k]),
            .barrier_tag    (s_barrier_tag[k]),
            .waits          (lane_wait[k]),
            .wait_tag       (lane_wait_tag[k]),
            .store_planes   (store_planes[k]),
            .writer_tag     (writer_tag[k])
        );
    end

    // write-back, each record from the youngest writer of its position
    logic [3:0][3:0][15:0] write_record;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_enable[b] = s_write_mask[b] != 4'd0;
            for (int q = 0; q < 4; q++) begin
                write_record[b][q] = 16'd0;
                for (int k = 0; k < 4; k++) begin
                    write_record[b][q] = write_record[b][q] | ({2'b00, store_planes[k], s_tag[k][7:0]} & {16{s_write_select[b][q][k]}});
                end
                write_data[b][16*q +: 16] = write_record[b][q];
                write_bits[b][16*q +: 16] = {16{s_write_mask[b][q]}};
            end
        end
    end

    always_ff @(posedge clk) begin
        bypass_record <= write_record;
    end

    // s to d
    always_ff @(posedge clk) begin
        if (reset) begin
            d_valid <= 4'd0;
        end else begin
            d_valid <= s_valid;
        end
    end

    always_ff @(posedge clk) begin
        d_tag <= s_tag;
        d_thread_group <= s_thread_group;
        d_coverage <= s_coverage;
        d_wait <= lane_wait;
        d_wait_tag <= lane_wait_tag;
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

    for (genvar k = 0; k < 4; k++) begin : g_check
        logic [8:0] tag_age;
        logic [7:0] writer_distance;
        logic [7:0] pointer_distance;

        assign tag_age = s_tag[k] - retire_pointer;
        assign writer_distance = s_tag[k][7:0] - writer_tag[k];
        assign pointer_distance = s_tag[k][7:0] - retire_pointer[7:0];

        lane_live: assert property (@(posedge clk) disable iff (reset || !checks_on) !s_valid[k] || tag_age < 9'd256);

        // a valid record names a live tag or one that retired at the last edge
        record_recent: assert property (@(posedge clk) disable iff (reset || !checks_on) !(s_valid[k] && s_record_valid[k]) ||
            ((writer_distance != 8'd0) && (9'(writer_distance) <= 9'(pointer_distance) + 9'd4)));

        for (genvar j = 0; j < k; j++) begin : g_pair
            bank_single_word: assert property (@(posedge clk) disable iff (reset || !checks_on)
                !(i2_valid[j] && i2_valid[k] && lane_bank[j] == lane_bank[k]) || lane_word[j] == lane_word[k]);
        end

        for (genvar m = 0; m < 4; m++) begin : g_owner_pair
            owner_distinct: assert property (@(posedge clk) disable iff (reset || !checks_on)
                !(owner_write[k] && owner_clear[m]) || owner_write_tag[k] != writer_tag[m]);
        end
    end

endmodule
