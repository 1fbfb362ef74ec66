module clapboard_lane_resolve (
    input  logic [3:0][3:0][15:0] bank_record,
    input  logic [3:0][3:0]       record_select,
    input  logic                  record_valid,

    input  logic [8:0]            tag,
    input  logic [7:0]            retire_pointer,
    input  logic [5:0]            lane_planes,
    input  logic [5:0]            write_planes,

    input  logic                  group_writer,
    input  logic [8:0]            group_tag,
    input  logic [5:0]            group_planes,

    input  logic                  barrier_valid,
    input  logic [8:0]            barrier_tag,

    output logic                  waits,
    output logic [8:0]            wait_tag,
    output logic [5:0]            store_planes,
    output logic [7:0]            writer_tag
);

    // record of the lane's position
    logic [15:0] record;
    logic [5:0]  writer_planes;

    always_comb begin
        record = 16'd0;
        for (int b = 0; b < 4; b++) begin
            for (int q = 0; q < 4; q++) begin
                record = record | (bank_record[b][q] & {16{record_select[b][q]}});
            end
        end
    end

    assign writer_tag = record[7:0];
    assign writer_planes = record[13:8];

    // pending tags lie from the retire pointer up to, not including, the lane's own tag
    logic window_wraps;
    logic writer_after_pointer;
    logic writer_before_tag;
    logic writer_pending;
    logic barrier_after_pointer;
    logic barrier_before_tag;
    logic barrier_pending;

    assign window_wraps = tag[7:0] < retire_pointer;

    assign writer_after_pointer = writer_tag >= retire_pointer;
    assign writer_before_tag = writer_tag < tag[7:0];
    assign writer_pending = record_valid & (window_wraps ? (writer_after_pointer | writer_before_tag) : (writer_after_pointer & writer_before_tag));

    assign barrier_after_pointer = barrier_tag[7:0] >= retire_pointer;
    assign barrier_before_tag = barrier_tag[7:0] < tag[7:0];
    assign barrier_pending = barrier_valid & (window_wraps ? (barrier_after_pointer | barrier_before_tag) : (barrier_after_pointer & barrier_before_tag));

    // effective writer and planes
    logic group_overlap;
    logic record_overlap;
    logic writer_hazard;

    assign group_overlap = |(group_planes & lane_planes);
    assign record_overlap = |(writer_planes & lane_planes);
    assign writer_hazard = group_overlap | (writer_pending & record_overlap);

    // wait on the younger candidate
    logic [7:0] group_distance;
    logic [7:0] barrier_distance;
    logic       group_younger;
    logic       record_younger;
    logic       writer_younger;
    logic [8:0] record_tag;
    logic [8:0] effective_tag;

    assign group_distance = tag[7:0] - group_tag[7:0];
    assign barrier_distance = tag[7:0] - barrier_tag[7:0];
    assign group_younger = group_distance <= barrier_distance;
    assign record_younger = (writer_after_pointer == barrier_after_pointer) ? (writer_tag > barrier_tag[7:0]) : ~writer_after_pointer;
    assign writer_younger = group_writer ? group_younger : record_younger;

    assign record_tag = {tag[8] ^ ~writer_before_tag, writer_tag};
    assign effective_tag = group_writer ? group_tag : record_tag;

    assign waits = writer_hazard | barrier_pending;
    assign wait_tag = (writer_hazard & (~barrier_pending | writer_younger)) ? effective_tag : barrier_tag;

    // planes stored with the lane's tag if it is the youngest writer of its position
    assign store_planes = write_planes | group_planes | (writer_planes & {6{writer_pending}});

endmodule
