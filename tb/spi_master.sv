// ============================================================================
// spi_master.sv      Mode 0 SPI master for the host interface
// ============================================================================

module spi_master (
    output logic spi_sck,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  wire  spi_miso
);

    localparam realtime HALF_PERIOD    = 20ns;
    localparam realtime FRAME_GAP      = 100ns;
    localparam byte     COMMAND_WRITE  = 8'h02;
    localparam byte     COMMAND_READ   = 8'h0B;

    realtime        last_rise_time;
    realtime        frame_end_time;
    realtime        data_start_time;

    initial begin
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        last_rise_time = 0;
        frame_end_time = 0;
        data_start_time = 0;
    end

    // ------------------------------------------------------------------------
    // Frame of raw bits
    // ------------------------------------------------------------------------

    // Sends the bits most significant first and keeps what spi_miso carried
    // at each rising edge. The frame ends after bit_count bits (a value below
    // the length cuts the frame), with spi_cs_n rising cs_hold after the last
    // falling edge of spi_sck. An open end leaves spi_cs_n low, and a
    // continued frame goes on from there without a new selection.
    task automatic frame(input bit bits [$], output bit received [$], input int bit_count = -1,
                         input realtime cs_hold = 10ns, input int data_start_bit = -1,
                         input bit open_end = 1'b0, input bit continued = 1'b0);
        int length;
        realtime since_end;

        length = (bit_count < 0) ? bits.size() : bit_count;
        received.delete();

        if (!continued) begin
            since_end = $realtime - frame_end_time;
            if (since_end < FRAME_GAP) #(FRAME_GAP - since_end);
        end

        spi_mosi = (length > 0) ? bits[0] : 1'b0;
        spi_cs_n = 1'b0;
        #(HALF_PERIOD);
        for (int index = 0; index < length; index++) begin
            received.push_back(spi_miso);
            spi_sck = 1'b1;
            last_rise_time = $realtime;
            if (index == data_start_bit) data_start_time = $realtime;
            #(HALF_PERIOD);
            spi_sck = 1'b0;
            if (index + 1 < length) begin
                #1ns;
                spi_mosi = bits[index + 1];
                #(HALF_PERIOD - 1ns);
            end
        end
        if (open_end) return;
        #(cs_hold);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        frame_end_time = $realtime;
    endtask

    // Clock pulses with spi_cs_n high, which no frame sees
    task automatic idle_clocks(input int count);
        spi_cs_n = 1'b1;
        for (int index = 0; index < count; index++) begin
            #(HALF_PERIOD);
            spi_sck = 1'b1;
            #(HALF_PERIOD);
            spi_sck = 1'b0;
        end
    endtask

    // Holds spi_cs_n high for the frame gap from now
    task automatic gap();
        spi_cs_n = 1'b1;
        frame_end_time = $realtime;
        #(FRAME_GAP);
    endtask

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    function automatic void push_bits(ref bit bits [$], input logic [31:0] value, input int width);
        for (int index = width - 1; index >= 0; index--) bits.push_back(value[index]);
    endfunction

    task automatic write_words(input logic [15:0] address, input logic [31:0] words [$],
                               input realtime cs_hold = 10ns, input int extra_bits = 0);
        bit bits [$];
        bit received [$];
        push_bits(bits, COMMAND_WRITE, 8);
        push_bits(bits, address, 16);
        foreach (words[index]) push_bits(bits, words[index], 32);
        for (int index = 0; index < extra_bits; index++) bits.push_back(1'b1);
        frame(bits, received, -1, cs_hold);
    endtask

    task automatic write_word(input logic [15:0] address, input logic [31:0] value,
                              input realtime cs_hold = 10ns);
        logic [31:0] words [$];
        words.push_back(value);
        write_words(address, words, cs_hold);
    endtask

    task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] words [$]);
        bit bits [$];
        bit received [$];
        logic [31:0] value;
        push_bits(bits, COMMAND_READ, 8);
        push_bits(bits, address, 16);
        push_bits(bits, 8'h00, 8);
        for (int index = 0; index < count; index++) push_bits(bits, 32'h0000_0000, 32);
        frame(bits, received, -1, 10ns, 31);
        words.delete();
        for (int index = 0; index < count; index++) begin
            for (int position = 0; position < 32; position++) value[31 - position] = received[32 + 32 * index + position];
            words.push_back(value);
        end
    endtask

    task automatic read_word(input logic [15:0] address, output logic [31:0] value);
        logic [31:0] words [$];
        read_words(address, 1, words);
        value = words[0];
    endtask

endmodule
