// ============================================================================
// spi_slave.sv      SPI mode 0 slave in the spi_sck domain
// ============================================================================

module spi_slave (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        chip_rst_n,
    input  logic        enable,
    input  logic        test_mode,
    input  logic        test_rst_n,
    output logic        request_toggle,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    input  logic        reply_toggle,
    input  logic [31:0] reply_data
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h0B;

    // ------------------------------------------------------------------------
    // Frame reset
    // ------------------------------------------------------------------------

    // spi_cs_n high, or the core clock side not yet ready, holds the frame
    // logic in reset. In test mode the pin reset takes over for scan.
    logic frame_rst_n;

    assign frame_rst_n = test_mode ? test_rst_n : (enable & ~spi_cs_n);

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        HEADER,
        DUMMY,
        DATA,
        IGNORE
    } stage_t;

    stage_t      stage;
    logic [4:0]  bit_count;
    logic        read_frame;
    logic [30:0] shift_in;
    logic [31:0] word_in;
    logic [15:0] address;
    logic [31:0] read_shift;
    logic        reply_synced;
    logic        reply_ready;
    logic [31:0] read_word;
    logic        issue;
    logic        issue_write;
    logic [15:0] issue_address;

    assign word_in     = {shift_in, spi_mosi};
    assign reply_ready = (reply_synced == request_toggle);
    assign read_word   = reply_ready ? reply_data : 32'd0;

    // The frame logic samples spi_mosi on the falling edge, one whole SCK
    // period after the master launched it, because the 18 ns input budget
    // leaves no setup time before the rising edge. The master's next bit
    // leaves the pin on that same edge, so the input path carries hold
    // buffers.
    stage_t      stage_next;
    logic [4:0]  bit_count_next;
    logic        read_frame_next;
    logic [15:0] address_next;
    logic [31:0] read_shift_next;

    always_comb begin
        stage_next      = stage;
        bit_count_next  = bit_count + 5'd1;
        read_frame_next = read_frame;
        address_next    = address;
        read_shift_next = read_shift;

        case (stage)
            HEADER: begin
                if (bit_count == 5'd7) begin
                    read_frame_next = (word_in[7:0] == COMMAND_READ);
                    if ((word_in[7:0] != COMMAND_READ) && (word_in[7:0] != COMMAND_WRITE)) begin
                        stage_next = IGNORE;
                    end
                end
                if (bit_count == 5'd23) begin
                    bit_count_next = 5'd0;
                    if (read_frame) begin
                        stage_next   = DUMMY;
                        address_next = word_in[15:0] + 16'd1;
                    end else begin
                        stage_next   = DATA;
                        address_next = word_in[15:0];
                    end
                end
            end

            DUMMY: begin
                if (bit_count == 5'd7) begin
                    stage_next      = DATA;
                    bit_count_next  = 5'd0;
                    read_shift_next = read_word;
                    address_next    = address + 16'd1;
                end
            end

            DATA: begin
                if (bit_count == 5'd31) begin
                    address_next = address + 16'd1;
                end
                if (read_frame && (bit_count == 5'd31)) begin
                    read_shift_next = read_word;
                end else begin
                    read_shift_next = {read_shift[30:0], 1'b0};
                end
            end

            default: begin
                bit_count_next = 5'd0;
            end
        endcase
    end

    always_ff @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            stage      <= HEADER;
            bit_count  <= 5'd0;
            read_frame <= 1'b0;
            shift_in   <= '0;
            address    <= '0;
            read_shift <= '0;
        end else begin
            stage      <= stage_next;
            bit_count  <= bit_count_next;
            read_frame <= read_frame_next;
            shift_in   <= word_in[30:0];
            address    <= address_next;
            read_shift <= read_shift_next;
        end
    end

    // ------------------------------------------------------------------------
    // Requests to the core clock domain
    // ------------------------------------------------------------------------

    // A read asks for its first word when the address is complete and for
    // each next word as the previous one is loaded for shifting, so the
    // core clock side has at least eight bit times to answer.
    always_comb begin
        issue         = 1'b0;
        issue_write   = 1'b0;
        issue_address = address;
        case (stage)
            HEADER: begin
                issue         = read_frame & (bit_count == 5'd23);
                issue_address = word_in[15:0];
            end
            DUMMY: begin
                issue = (bit_count == 5'd7);
            end
            DATA: begin
                issue       = (bit_count == 5'd31);
                issue_write = ~read_frame;
            end
            default: begin
                issue = 1'b0;
            end
        endcase
    end

    // The held request is cleared only by the chip reset, so a word completed
    // just before spi_cs_n rises is still carried out.
    always_ff @(negedge spi_sck or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            request_toggle  <= 1'b0;
            request_write   <= 1'b0;
            request_address <= '0;
            request_data    <= '0;
        end else if (issue) begin
            request_toggle  <= ~request_toggle;
            request_write   <= issue_write;
            request_address <= issue_address;
            request_data    <= word_in;
        end
    end

    // The reply is taken on the falling edge, with the frame logic
    sync_bit u_reply_sync (
        .clk   (~spi_sck),
        .rst_n (chip_rst_n),
        .d     (reply_toggle),
        .q     (reply_synced)
    );

    // ------------------------------------------------------------------------
    // MISO after the rising edge
    // ------------------------------------------------------------------------

    // MISO is launched on the rising edge with the bit that the frame logic
    // will hold after the next falling edge, so the master has a whole SCK
    // period to sample it at the following rising edge. A falling-edge
    // launch would leave nothing of the 20 ns output budget. The data phase
    // is decoded from registers alone, so no path runs from spi_mosi into
    // this flop in the half period after its launch.
    logic miso_next;

    assign miso_next = read_frame & (((stage == DUMMY) && (bit_count == 5'd7)) || (stage == DATA)) & read_shift_next[31];

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= miso_next;
        end
    end

    // The frame reset leaves this flop late against the first rising edge
    // of a frame. Its input is 0 there, so the release may be seen one
    // edge later, as the constraints allow.
    first_edge_quiet: assert property (@(posedge spi_sck) disable iff (!frame_rst_n)
        ((stage == HEADER) && (bit_count == 5'd0)) |-> !miso_next);

endmodule
