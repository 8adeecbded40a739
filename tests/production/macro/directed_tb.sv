// ============================================================================
// directed_tb.sv      Directed macro sequences on the kit's models
// ============================================================================

module directed_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam int      INPUTS      = 27;
    localparam realtime STROBE      = 8ns;
    localparam realtime CLOCK_RISE  = 10ns;
    localparam realtime INPUT_SWING = 20ns;
    localparam realtime CLOCK_FALL  = 30ns;
    localparam realtime PERIOD      = 40ns;

    // Columns of the vector file, in the program's input order
    logic [INPUTS-1:0] drive = '0;
    logic              clk   = 1'b0;
    wire  [3:0]        qa;
    wire  [3:0]        qb;
    wire  [3:0]        qs;

    directed dut (
        .clk             (clk),
        .scan_en         (drive[1]),
        .bist_en         (drive[2]),
        .address_unknown (drive[3]),
        .data_unknown    (drive[4]),
        .mask_unknown    (drive[5]),
        .a_men           (drive[6]),
        .a_wen           (drive[7]),
        .a_ren           (drive[8]),
        .a_address       (drive[10:9]),
        .a_data          (drive[14:11]),
        .a_byte          (drive[16:15]),
        .b_men           (drive[17]),
        .b_wen           (drive[18]),
        .b_ren           (drive[19]),
        .b_address       (drive[21:20]),
        .b_data          (drive[25:22]),
        .b_byte          (drive[26]),
        .qa              (qa),
        .qb              (qb),
        .qs              (qs)
    );

    function automatic string level(input logic value);
        return (value === 1'b1) ? "1" : (value === 1'b0) ? "0" : "x";
    endfunction

    // Bit 0 of each bus first, as the program lists the outputs
    function automatic string sampled();
        string text = "";
        for (int bit_index = 0; bit_index < 4; bit_index++) text = {text, level(qa[bit_index])};
        for (int bit_index = 0; bit_index < 4; bit_index++) text = {text, level(qb[bit_index])};
        for (int bit_index = 0; bit_index < 4; bit_index++) text = {text, level(qs[bit_index])};
        return text;
    endfunction

    initial begin
        string             path;
        string             text;
        int                file;
        int                cycle;
        logic [INPUTS-1:0] next;

        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "DIRECTED FAIL: no +vectors=FILE");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "DIRECTED FAIL: cannot open %s", path);

        cycle = 0;
        while (!$feof(file)) begin
            text = "";
            if ($fgets(text, file) == 0) break;
            if (text.len() == 0 || text[0] == "#") continue;
            while (text.len() > 0 && text[text.len() - 1] inside {8'd10, 8'd13, 8'd32}) text = text.substr(0, text.len() - 2);
            if (text.len() == 0) continue;
            if (text.len() != INPUTS) $fatal(1, "DIRECTED FAIL: line of %0d columns: %s", text.len(), text);
            for (int column = 0; column < INPUTS; column++) begin
                if (!(text[column] inside {"0", "1"})) $fatal(1, "DIRECTED FAIL: bad drive in %s", text);
                next[column] = (text[column] == "1");
            end

            #(STROBE);
            $display("strobe %0d %s", cycle, sampled());
            #(CLOCK_RISE - STROBE);
            clk = next[0];
            #(INPUT_SWING - CLOCK_RISE);
            drive = next;
            #(CLOCK_FALL - INPUT_SWING);
            clk = 1'b0;
            #(PERIOD - CLOCK_FALL);
            cycle++;
        end
        $display("DIRECTED DONE %0d", cycle);
        $finish;
    end

endmodule
