module spi_slave (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    output reg         start,
    output reg         wr_strobe,
    output reg  [23:0] wr_addr,
    output reg  [7:0]  wr_data,

    output reg         rd_strobe,
    output reg         rd_first,
    output reg  [23:0] rd_addr,
    input  wire [7:0]  rd_data
);

    localparam CMD_WRITE = 8'h02;
    localparam CMD_READ  = 8'h03;

    // pin sampling
    wire sck_s, cs_n_s, mosi_s;

    sync_bit #(.RESET_VALUE(1'b0)) u_sck  (.clk(clk), .rst(rst), .d(spi_sck),  .q(sck_s));
    sync_bit #(.RESET_VALUE(1'b1)) u_cs   (.clk(clk), .rst(rst), .d(spi_cs_n), .q(cs_n_s));
    sync_bit #(.RESET_VALUE(1'b0)) u_mosi (.clk(clk), .rst(rst), .d(spi_mosi), .q(mosi_s));

    // a transaction counts only if cs# was seen high first, so a reset in
    // the middle of one does not turn its remaining bits into a command.
    // this copy is not reset: it keeps sampling cs# through a reset, so a
    // transaction that starts in the first cycle after the reset finds cs#
    // seen high during the reset and is served, while one that was already
    // running through the reset never sees cs# high and is ignored.
    wire cs_n_high;
    reg  armed;

    sync_bit #(.RESET_VALUE(1'b0)) u_cs_arm (.clk(clk), .rst(1'b0), .d(spi_cs_n), .q(cs_n_high));

    reg sck_q, cs_n_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sck_q  <= 1'b0;
            cs_n_q <= 1'b1;
            armed  <= 1'b0;
        end else begin
            sck_q  <= sck_s;
            cs_n_q <= cs_n_s;
            if (cs_n_high)
                armed <= 1'b1;
        end

    wire active = ~cs_n_s & armed;
    wire rise   = active & sck_s & ~sck_q;

    // byte framing
    reg  [2:0]  bit_count;
    reg  [6:0]  shift_in;
    reg  [2:0]  byte_index;
    reg  [7:0]  command;
    reg  [23:0] address;
    reg  [7:0]  shift_out;
    reg  [7:0]  next_byte;
    reg  [1:0]  fetch_wait;

    wire [7:0]  byte_in   = {shift_in, mosi_s};
    wire        byte_done = rise && bit_count == 3'd7;
    wire [23:0] address_in = {address[15:0], byte_in};
    wire        is_read   = command == CMD_READ;
    wire        is_write  = command == CMD_WRITE;

    // miso changes on the detected rising edge, just after the master has
    // sampled, so the bit has a whole sck period less the sampling delay
    assign spi_miso = shift_out[7];

    always @(posedge clk or posedge rst)
        if (rst) begin
            bit_count  <= 3'd0;
            shift_in   <= 7'd0;
            byte_index <= 3'd0;
            command    <= 8'd0;
            address    <= 24'd0;
            shift_out  <= 8'd0;
            next_byte  <= 8'd0;
            fetch_wait <= 2'd0;
            start      <= 1'b0;
            wr_strobe  <= 1'b0;
            wr_addr    <= 24'd0;
            wr_data    <= 8'd0;
            rd_strobe  <= 1'b0;
            rd_first   <= 1'b0;
            rd_addr    <= 24'd0;
        end else begin
            start     <= cs_n_q & ~cs_n_s & armed;
            wr_strobe <= 1'b0;
            rd_strobe <= 1'b0;

            // read data returns two cycles after the strobe
            fetch_wait <= {fetch_wait[0], rd_strobe};
            if (fetch_wait[1])
                next_byte <= rd_data;

            if (!active) begin
                bit_count  <= 3'd0;
                byte_index <= 3'd0;
                command    <= 8'd0;
                shift_out  <= 8'd0;
            end else if (rise) begin
                bit_count <= bit_count + 3'd1;
                shift_in  <= byte_in[6:0];
                shift_out <= {shift_out[6:0], 1'b0};

                if (byte_done) begin
                    if (byte_index != 3'd5)
                        byte_index <= byte_index + 3'd1;

                    case (byte_index)
                        3'd0: command <= byte_in;
                        3'd1, 3'd2: address <= address_in;
                        3'd3: begin
                            address <= address_in;
                            if (is_read) begin
                                rd_strobe <= 1'b1;
                                rd_first  <= 1'b1;
                                rd_addr   <= address_in;
                            end
                        end
                        default: begin
                            if (is_write) begin
                                wr_strobe <= 1'b1;
                                wr_addr   <= address;
                                wr_data   <= byte_in;
                                address   <= address + 24'd1;
                            end
                            if (is_read) begin
                                shift_out <= next_byte;
                                rd_strobe <= 1'b1;
                                rd_first  <= 1'b0;
                                rd_addr   <= rd_addr + 24'd1;
                            end
                        end
                    endcase
                end
            end
        end

endmodule
