module clapboard_age_matrix #(
    parameter int DEPTH = 64
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic [DEPTH-1:0]      write,
    input  logic [DEPTH-1:0]      request,
    input  logic [DEPTH-1:0][1:0] group,
    output logic [3:0][DEPTH-1:0] oldest
);

    localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

    function automatic int pair_index(input int lower, input int upper);
        return lower * DEPTH - lower * (lower + 1) / 2 + upper - lower - 1;
    endfunction

    // bit (i, j) of the upper triangle is set while entry i is older than entry j
    logic [PAIRS-1:0] older;
    logic [PAIRS-1:0] same_group;
    logic [DEPTH-1:1] set_column;
    logic [DEPTH-2:0] keep_row;

    assign set_column = write[DEPTH-1:1] & {(DEPTH - 1){~reset}};
    assign keep_row = ~write[DEPTH-2:0] & {(DEPTH - 1){~reset}};

    // A written entry becomes younger than every other entry. Entries written at the same edge
    // are ordered by index, but they never share a group, so that order is never used.
    for (genvar i = 0; i < DEPTH - 1; i++) begin : gen_row
        for (genvar j = i + 1; j < DEPTH; j++) begin : gen_column
            localparam int PAIR = pair_index(i, j);

            always_ff @(posedge clk) begin
                older[PAIR] <= set_column[j] | (keep_row[i] & older[PAIR]);
            end

            assign same_group[PAIR] = group[i] == group[j];
        end
    end

    // oldest requesting entry of each group
    logic [DEPTH-1:0] winner;

    for (genvar e = 0; e < DEPTH; e++) begin : gen_select
        logic [DEPTH-1:0] blocker;

        for (genvar j = 0; j < DEPTH; j++) begin : gen_other
            if (j < e) begin : gen_older_index
                assign blocker[j] = request[j] & same_group[pair_index(j, e)] & older[pair_index(j, e)];
            end else if (j > e) begin : gen_younger_index
                assign blocker[j] = request[j] & same_group[pair_index(e, j)] & ~older[pair_index(e, j)];
            end else begin : gen_self
                assign blocker[j] = 1'b0;
            end
        end

        assign winner[e] = request[e] & ~|blocker;

        for (genvar g = 0; g < 4; g++) begin : gen_group
            assign oldest[g][e] = winner[e] & (group[e] == 2'(g));
        end
    end

endmodule
