module clapboard_valid_owner (
    input  logic            clk,
    input  logic            reset,

    input  logic [3:0][5:0] read_address,
    output logic [3:0][3:0] read_valid,

    input  logic [3:0]      clear_valid,
    input  logic [3:0][7:0] clear_tag,
    input  logic [3:0][3:0] clear_slot,
    input  logic [3:0][5:0] clear_block,

    input  logic [3:0][5:0] set_address,
    input  logic [3:0][3:0] set_mask,

    input  logic [3:0]      owner_write,
    input  logic [3:0][7:0] owner_write_tag,
    input  logic [3:0]      owner_write_value,
    input  logic [3:0]      owner_clear,
    input  logic [3:0][7:0] owner_clear_tag
);

    // valid bits by bank, word and record
    logic [3:0][63:0][3:0] valid;
    logic [255:0]          owner;

    // owner flags of the release clears
    // clear tags are consecutive from lane 0, so they lie in two neighbouring quads of flags.
    logic [5:0]      clear_quad;
    logic [7:0]      clear_window;
    logic [3:0]      clear_owner;

    assign clear_quad = clear_tag[0][7:2];
    assign clear_window = {owner[4*(6'(clear_quad + 6'd1)) +: 4], owner[4*clear_quad +: 4]};

    for (genvar k = 0; k < 4; k++) begin : g_clear_owner
        assign clear_owner[k] = clear_window[{clear_tag[k][7:2] != clear_quad, clear_tag[k][1:0]}];
    end

    // release clears of this edge, decoded by lane into column (bank and record) and word
    // reset drives every column and word of lane 0, which clears all valid bits without a
    // reset term on each flop.
    logic [3:0]       clear_active;
    logic [3:0][5:0]  clear_word;
    logic [3:0][3:0]  clear_position;
    logic [15:0][3:0] clear_column;
    logic [63:0][3:0] clear_row;

    for (genvar k = 0; k < 4; k++) begin : g_clear
        assign clear_active[k] = clear_valid[k] & clear_owner[k];
        assign clear_word[k] = {clear_slot[k], clear_block[k][5], clear_block[k][2]};
        assign clear_position[k] = {clear_block[k][4], clear_block[k][1], clear_block[k][3], clear_block[k][0]};

        for (genvar c = 0; c < 16; c++) begin : g_column
            if (k == 0) begin : g_reset
                assign clear_column[c][k] = reset | (clear_active[k] & (clear_position[k] == 4'(c)));
            end else begin : g_plain
                assign clear_column[c][k] = clear_active[k] & (clear_position[k] == 4'(c));
            end
        end

        for (genvar w = 0; w < 64; w++) begin : g_row
            if (k == 0) begin : g_reset
                assign clear_row[w][k] = reset | (clear_word[k] == 6'(w));
            end else begin : g_plain
                assign clear_row[w][k] = clear_word[k] == 6'(w);
            end
        end
    end

    // valid bits, a set from stage s wins over a release clear
    logic [3:0][63:0][3:0] valid_next;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [63:0] set_row;
        logic [3:0]  set_record;

        assign set_record = set_mask[b] & {4{~reset}};

        for (genvar w = 0; w < 64; w++) begin : g_word
            assign set_row[w] = set_address[b] == 6'(w);

            for (genvar q = 0; q < 4; q++) begin : g_record
                logic clear_hit;

                assign clear_hit = (clear_column[4*b+q] & clear_row[w]) != 4'd0;
                assign valid_next[b][w][q] = (set_record[q] & set_row[w]) | (valid[b][w][q] & ~clear_hit);
            end
        end
    end

    always_ff @(posedge clk) begin
        valid <= valid_next;
    end

    // bank reads with this edge's clears
    for (genvar b = 0; b < 4; b++) begin : g_read
        logic [3:0] read_word;
        logic [3:0] read_row;

        assign read_word = valid[b][read_address[b]];

        for (genvar k = 0; k < 4; k++) begin : g_lane
            assign read_row[k] = clear_word[k] == read_address[b];
        end

        for (genvar q = 0; q < 4; q++) begin : g_record
            assign read_valid[b][q] = read_word[q] & ((clear_column[4*b+q] & read_row) == 4'd0);
        end
    end

    // owner flags
    // every block of stage s writes its own flag: set for the youngest writer of its position,
    // cleared otherwise, which is the allocation clear. nothing reads the flag of a live tag before that.
    // the tags of stage s are consecutive, so they fall in a window of two quads.
    logic [5:0]  write_quad;
    logic [63:0] quad_first;
    logic [63:0] quad_second;
    logic [7:0]  window_write;
    logic [7:0]  window_value;

    always_comb begin
        write_quad = owner_write_tag[3][7:2];
        for (int k = 2; k >= 0; k--) begin
            if (owner_write[k]) begin
                write_quad = owner_write_tag[k][7:2];
            end
        end
        window_write = 8'd0;
        window_value = 8'd0;
        for (int k = 0; k < 4; k++) begin
            if (owner_write[k]) begin
                window_write[{owner_write_tag[k][7:2] != write_quad, owner_write_tag[k][1:0]}] = 1'b1;
                window_value[{owner_write_tag[k][7:2] != write_quad, owner_write_tag[k][1:0]}] = owner_write_value[k] & ~reset;
            end
        end
    end

    for (genvar i = 0; i < 64; i++) begin : g_quad
        assign quad_first[i] = write_quad == 6'(i);
        assign quad_second[i] = write_quad == 6'(i - 1);
    end

    // record writers replaced in stage s, with reset on lane 0
    logic [3:0][15:0] replace_high;
    logic [3:0][15:0] replace_low;

    for (genvar k = 0; k < 4; k++) begin : g_replace
        for (genvar i = 0; i < 16; i++) begin : g_nibble
            if (k == 0) begin : g_reset
                assign replace_high[k][i] = reset | (owner_clear[k] & (owner_clear_tag[k][7:4] == 4'(i)));
                assign replace_low[k][i] = reset | (owner_clear_tag[k][3:0] == 4'(i));
            end else begin : g_plain
                assign replace_high[k][i] = owner_clear[k] & (owner_clear_tag[k][7:4] == 4'(i));
                assign replace_low[k][i] = owner_clear_tag[k][3:0] == 4'(i);
            end
        end
    end

    logic [255:0] owner_next;

    for (genvar x = 0; x < 256; x++) begin : g_owner
        logic       written;
        logic       written_value;
        logic [3:0] replaced;

        assign written = (quad_first[x / 4] & window_write[x % 4]) | (quad_second[x / 4] & window_write[4 + x % 4]);
        assign written_value = (quad_first[x / 4] & window_value[x % 4]) | (quad_second[x / 4] & window_value[4 + x % 4]);

        for (genvar k = 0; k < 4; k++) begin : g_lane
            assign replaced[k] = replace_high[k][x / 16] & replace_low[k][x % 16];
        end

        assign owner_next[x] = written_value | (owner[x] & ~written & (replaced == 4'd0));
    end

    always_ff @(posedge clk) begin
        owner <= owner_next;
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

    logic [3:0][7:0] clear_offset;
    logic [3:0][7:0] write_offset;

    for (genvar k = 0; k < 4; k++) begin : g_check
        assign clear_offset[k] = clear_tag[k] - clear_tag[0];
        assign write_offset[k] = owner_write_tag[k] - {write_quad, 2'b00};

        clear_consecutive: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !clear_valid[k] || (clear_valid[0] && clear_offset[k] == 8'(k)));
        write_window: assert property (@(posedge clk) disable iff (reset || !checks_on)
            !owner_write[k] || write_offset[k] < 8'd8);
    end

endmodule
