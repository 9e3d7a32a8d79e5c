// Two-buffer record store
module amla_record_store (
    input  logic         clk,

    input  logic         id_write,
    input  logic         id_buffer,
    input  logic [7:0]   id_index,
    input  logic [31:0]  id_data,

    input  logic         box_write,
    input  logic         box_buffer,
    input  logic [7:0]   box_index,
    input  logic [59:0]  box_data,

    input  logic         read,
    input  logic         read_buffer,
    input  logic [7:0]   read_index,
    output logic [59:0]  read_box,
    output logic [31:0]  read_id
);

    // The quantizer and the builder never use the same buffer in one cycle, so a write simply takes the port
    logic [63:0] box_word [2];
    logic [31:0] id_word [2];

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
        logic       box_take;
        logic       id_take;
        logic       reading;

        assign box_take = box_write && box_buffer == buffer;
        assign id_take  = id_write && id_buffer == buffer;
        assign reading  = read && read_buffer == buffer;

        amla_sram_256x64 u_box (
            .clk          (clk),
            .enable       (box_take || reading),
            .write_enable (box_take),
            .address      (box_take ? box_index : read_index),
            .write_data   ({4'd0, box_data}),
            .read_data    (box_word[buffer])
        );

        amla_sram_256x32 u_id (
            .clk          (clk),
            .enable       (id_take || reading),
            .write_enable (id_take),
            .address      (id_take ? id_index : read_index),
            .write_data   (id_data),
            .read_data    (id_word[buffer])
        );
    end

    // Select the buffer that was read
    logic selected;

    always_ff @(posedge clk) begin
        if (read) begin
            selected <= read_buffer;
        end
    end

    assign read_box = box_word[selected][59:0];
    assign read_id  = id_word[selected];

endmodule
