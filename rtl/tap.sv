// ============================================================================
// tap.sv      IEEE 1149.1 test access port and test registers
// ============================================================================

module tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        por_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_enable,
    output logic        test_mode,
    output logic        bist_start_toggle,
    input  logic        bist_done,
    input  logic [11:0] bist_pass
);

    localparam logic [3:0]  IDCODE      = 4'h1;
    localparam logic [3:0]  SCAN_MODE   = 4'h8;
    localparam logic [3:0]  BIST_RUN    = 4'h9;
    localparam logic [3:0]  BIST_STATUS = 4'hA;
    localparam logic [3:0]  VERSION     = 4'h5;
    localparam logic [27:0] PART_VALUE  = 28'hCE3_1001;

    logic tap_rst_n;

    assign tap_rst_n = trst_n & por_n;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } state_t;

    state_t state;
    state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] instruction;
    logic [3:0] instruction_offset;

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            ir_shift <= 4'b0101;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0101;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // The instruction is held as its difference from IDCODE, so that every
    // TAP register is zero in Test-Logic-Reset. A two-state simulation that
    // starts from zeros with trst_n already low, and so sees no reset edge,
    // then starts as a reset TAP does. Update and reset act on the falling
    // edge, as the standard asks.
    always_ff @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            instruction_offset <= 4'h0;
            test_mode          <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction_offset <= 4'h0;
            test_mode          <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction_offset <= ir_shift ^ IDCODE;
            test_mode          <= (ir_shift == SCAN_MODE);
        end
    end

    assign instruction = instruction_offset ^ IDCODE;

    // ------------------------------------------------------------------------
    // BIST start and status
    // ------------------------------------------------------------------------

    logic done_synced;

    // The start toggle is cleared only at power-on. A TAP reset that cleared
    // it would look like a start request on the core clock side.
    always_ff @(posedge tck or negedge por_n) begin
        if (!por_n) begin
            bist_start_toggle <= 1'b0;
        end else if ((instruction == BIST_RUN) && (state != RUN_TEST_IDLE) && (state_next == RUN_TEST_IDLE)) begin
            bist_start_toggle <= ~bist_start_toggle;
        end
    end

    sync_bit u_done_sync (
        .clk   (tck),
        .rst_n (tap_rst_n),
        .d     (bist_done),
        .q     (done_synced)
    );

    // ------------------------------------------------------------------------
    // Version field
    // ------------------------------------------------------------------------

    // Every version bit has a tie-high and a tie-low cell, both kept, and the
    // bit is wired to the one that VERSION chooses. A new version then needs
    // a change of metal alone.
    logic [3:0] version_high;
    logic [3:0] version_low;
    logic [3:0] version;

    (* keep *) sg13g2_tiehi u_version28_high (.L_HI (version_high[0]));
    (* keep *) sg13g2_tielo u_version28_low  (.L_LO (version_low[0]));
    (* keep *) sg13g2_tiehi u_version29_high (.L_HI (version_high[1]));
    (* keep *) sg13g2_tielo u_version29_low  (.L_LO (version_low[1]));
    (* keep *) sg13g2_tiehi u_version30_high (.L_HI (version_high[2]));
    (* keep *) sg13g2_tielo u_version30_low  (.L_LO (version_low[2]));
    (* keep *) sg13g2_tiehi u_version31_high (.L_HI (version_high[3]));
    (* keep *) sg13g2_tielo u_version31_low  (.L_LO (version_low[3]));

    for (genvar index = 0; index < 4; index++) begin : g_version
        if (VERSION[index]) begin : g_high
            assign version[index] = version_high[index];
        end else begin : g_low
            assign version[index] = version_low[index];
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // One shift register serves every data register; each shifts in at
    // its own length and shifts out at bit 0.
    logic [31:0] dr_shift;

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:      dr_shift <= {version, PART_VALUE};
                BIST_STATUS: dr_shift <= {19'd0, done_synced, bist_pass & {12{done_synced}}};
                default:     dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
                BIST_STATUS: dr_shift <= {19'd0, tdi, dr_shift[12:1]};
                default:     dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // TDO on the falling edge
    // ------------------------------------------------------------------------

    always_ff @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            tdo        <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo        <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
