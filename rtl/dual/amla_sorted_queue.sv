// Sorted-entry queue between the sorter and the builder
// The sorter side offers its output entry at each edge where offer is high,
// and the builder takes the entry shown at each edge where take is high. An
// entry that finds the queue empty while the builder takes passes straight
// through, so the queue adds no latency while the builder keeps up. Up to
// 128 entries wait: the two oldest in head registers, the rest in a 128x64
// memory, whose read lands in the head one edge after it is issued.
module amla_sorted_queue (
    input  logic         clk,
    input  logic         reset,

    input  logic         offer,
    input  logic         in_valid,
    input  logic [38:0]  in_entry,

    input  logic         take,
    output logic         out_valid,
    output logic [38:0]  out_entry,

    output logic [7:0]   used
);

    // Head registers, oldest first, and the memory behind them
    logic [38:0] head [2];
    logic [1:0]  head_count;
    logic        reading;
    logic [7:0]  stored;
    logic [6:0]  write_row;
    logic [6:0]  read_row;
    logic [63:0] read_word;

    logic        arriving;
    logic        passing;
    logic        leaving;
    logic        to_head;
    logic        to_memory;
    logic        read_now;
    logic [1:0]  head_kept;
    logic [1:0]  head_after;

    assign used      = 8'(head_count) + 8'(reading) + stored;
    assign out_valid = (head_count != 2'd0) || (used == 8'd0 && offer && in_valid);
    assign out_entry = (head_count != 2'd0) ? head[0] : in_entry;

    // An offered entry passes through, joins the head behind the entries there,
    // or goes to the memory once the memory or a read holds older entries
    assign arriving  = offer && in_valid;
    assign passing   = arriving && take && used == 8'd0;
    assign leaving   = take && head_count != 2'd0;
    assign head_kept = head_count - 2'(leaving);
    assign to_head   = arriving && !passing && stored == 8'd0 && head_kept + 2'(reading) != 2'd2;
    assign to_memory = arriving && !passing && !to_head;

    // Read the memory while the head, with the word on its way, has room
    assign head_after = head_kept + 2'(reading);
    assign read_now   = stored != 8'd0 && head_after != 2'd2;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_count <= 2'd0;
            reading    <= 1'b0;
            stored     <= 8'd0;
            write_row  <= 7'd0;
            read_row   <= 7'd0;
        end else begin
            head_count <= head_kept + 2'(reading) + 2'(to_head);
            reading    <= read_now;
            stored     <= stored + 8'(to_memory) - 8'(read_now);
            write_row  <= write_row + 7'(to_memory);
            read_row   <= read_row + 7'(read_now);
        end
    end

    // Shift the head as its first entry leaves, then add the word read and
    // the entry that arrives behind the entries kept
    logic [38:0] head_next [2];

    always_comb begin
        head_next[0] = leaving ? head[1] : head[0];
        head_next[1] = head[1];
        if (reading) begin
            head_next[head_kept[0]] = read_word[38:0];
        end
        if (to_head) begin
            head_next[head_kept[0] | reading] = in_entry;
        end
    end

    always_ff @(posedge clk) begin
        head <= head_next;
    end

    amla_sram_128x64 u_memory (
        .clk           (clk),
        .read_enable   (read_now),
        .read_address  (read_row),
        .read_data     (read_word),
        .write_enable  (to_memory),
        .write_address (write_row),
        .write_data    ({25'd0, in_entry})
    );

`ifndef SYNTHESIS
    // Checked by simulation only
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(to_memory && stored == 8'd128))
                else $error("sorted queue: entry written into a full memory");
            assert (used <= 8'd128)
                else $error("sorted queue: more than 128 entries");
        end
    end
`endif

endmodule
