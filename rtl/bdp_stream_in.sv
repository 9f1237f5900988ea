// Stream input

module bdp_stream_in #(
    parameter int ROWS = 24
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                enable,

    input  logic [4*ROWS-1:0]   s_axis_tdata,
    input  logic                s_axis_tvalid,
    output logic                s_axis_tready,
    input  logic                s_axis_tuser,
    input  logic                s_axis_tlast,

    output logic                column_valid,
    output logic                column_first,
    output logic [4*ROWS-1:0]   column_data,
    output logic [9:0]          column_number,
    output logic [10:0]         column_written,

    output logic [31:0]         written_count,
    output logic                line_length_event
);

    logic ready;
    logic started;
    logic accept;
    logic write;
    logic column_last;

    // Follow the enable bit one cycle late
    always_ff @(posedge clk) begin
        ready <= enable;
    end

    // Drop ready in the first cycle of a core reset, not one cycle after it
    assign s_axis_tready = ready && !reset;

    assign accept = s_axis_tvalid && s_axis_tready;
    assign write = accept && (started || s_axis_tuser);

    // Wait for the first line start after reset
    always_ff @(posedge clk) begin
        if (reset) begin
            started <= 1'b0;
        end else if (write) begin
            started <= 1'b1;
        end
    end

    // Capture the column at the pins
    always_ff @(posedge clk) begin
        column_data <= s_axis_tdata;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            column_valid <= 1'b0;
            column_first <= 1'b0;
            column_last <= 1'b0;
        end else begin
            column_valid <= write;
            column_first <= write && s_axis_tuser;
            column_last <= write && s_axis_tlast;
        end
    end

    // Number the written columns from 0
    always_ff @(posedge clk) begin
        if (write) begin
            if (started) begin
                column_number <= column_number + 10'd1;
                column_written <= column_written + {10'd0, column_written != 11'h7ff};
            end else begin
                column_number <= 10'd0;
                column_written <= 11'd0;
            end
        end
    end

    // Count the written columns for COLUMNS
    // Counting from the input register keeps the stream ports out of the
    // 32-bit increment.
    always_ff @(posedge clk) begin
        if (reset) begin
            written_count <= 32'd0;
        end else if (column_valid) begin
            written_count <= written_count + 32'd1;
        end
    end

    // Check that lines start and end on word boundaries
    always_ff @(posedge clk) begin
        if (reset) begin
            line_length_event <= 1'b0;
        end else begin
            line_length_event <= (column_first && column_number[2:0] != 3'd0)
                              || (column_last && column_number[2:0] != 3'd7);
        end
    end

endmodule
