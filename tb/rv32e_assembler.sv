// ============================================================================
// rv32e_assembler.sv      RV32E instruction encoders for test programs
// ============================================================================

package rv32e_assembler;

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------

    function automatic logic [31:0] r_type(int funct7, int rs2, int rs1, int funct3, int rd, int opcode);
        return {funct7[6:0], rs2[4:0], rs1[4:0], funct3[2:0], rd[4:0], opcode[6:0]};
    endfunction

    function automatic logic [31:0] i_type(int imm, int rs1, int funct3, int rd, int opcode);
        return {imm[11:0], rs1[4:0], funct3[2:0], rd[4:0], opcode[6:0]};
    endfunction

    function automatic logic [31:0] s_type(int imm, int rs2, int rs1, int funct3, int opcode);
        return {imm[11:5], rs2[4:0], rs1[4:0], funct3[2:0], imm[4:0], opcode[6:0]};
    endfunction

    function automatic logic [31:0] b_type(int offset, int rs2, int rs1, int funct3);
        return {offset[12], offset[10:5], rs2[4:0], rs1[4:0], funct3[2:0], offset[4:1], offset[11], 7'b1100011};
    endfunction

    function automatic logic [31:0] u_type(int imm20, int rd, int opcode);
        return {imm20[19:0], rd[4:0], opcode[6:0]};
    endfunction

    function automatic logic [31:0] j_type(int offset, int rd);
        return {offset[20], offset[10:1], offset[11], offset[19:12], rd[4:0], 7'b1101111};
    endfunction

    // ------------------------------------------------------------------------
    // Register and immediate arithmetic
    // ------------------------------------------------------------------------

    function automatic logic [31:0] add_  (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 0, rd, 'h33); endfunction
    function automatic logic [31:0] sub_  (int rd, int rs1, int rs2); return r_type('h20, rs2, rs1, 0, rd, 'h33); endfunction
    function automatic logic [31:0] sll_  (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 1, rd, 'h33); endfunction
    function automatic logic [31:0] slt_  (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 2, rd, 'h33); endfunction
    function automatic logic [31:0] sltu_ (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 3, rd, 'h33); endfunction
    function automatic logic [31:0] xor_  (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 4, rd, 'h33); endfunction
    function automatic logic [31:0] srl_  (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 5, rd, 'h33); endfunction
    function automatic logic [31:0] sra_  (int rd, int rs1, int rs2); return r_type('h20, rs2, rs1, 5, rd, 'h33); endfunction
    function automatic logic [31:0] or_   (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 6, rd, 'h33); endfunction
    function automatic logic [31:0] and_  (int rd, int rs1, int rs2); return r_type('h00, rs2, rs1, 7, rd, 'h33); endfunction

    function automatic logic [31:0] addi  (int rd, int rs1, int imm); return i_type(imm, rs1, 0, rd, 'h13); endfunction
    function automatic logic [31:0] slti  (int rd, int rs1, int imm); return i_type(imm, rs1, 2, rd, 'h13); endfunction
    function automatic logic [31:0] sltiu (int rd, int rs1, int imm); return i_type(imm, rs1, 3, rd, 'h13); endfunction
    function automatic logic [31:0] xori  (int rd, int rs1, int imm); return i_type(imm, rs1, 4, rd, 'h13); endfunction
    function automatic logic [31:0] ori   (int rd, int rs1, int imm); return i_type(imm, rs1, 6, rd, 'h13); endfunction
    function automatic logic [31:0] andi  (int rd, int rs1, int imm); return i_type(imm, rs1, 7, rd, 'h13); endfunction
    function automatic logic [31:0] slli  (int rd, int rs1, int shamt); return i_type(shamt & 31, rs1, 1, rd, 'h13); endfunction
    function automatic logic [31:0] srli  (int rd, int rs1, int shamt); return i_type(shamt & 31, rs1, 5, rd, 'h13); endfunction
    function automatic logic [31:0] srai  (int rd, int rs1, int shamt); return i_type('h400 | (shamt & 31), rs1, 5, rd, 'h13); endfunction

    function automatic logic [31:0] lui   (int rd, int imm20); return u_type(imm20, rd, 'h37); endfunction
    function automatic logic [31:0] auipc (int rd, int imm20); return u_type(imm20, rd, 'h17); endfunction

    // ------------------------------------------------------------------------
    // Loads and stores
    // ------------------------------------------------------------------------

    function automatic logic [31:0] lb  (int rd, int offset, int rs1); return i_type(offset, rs1, 0, rd, 'h03); endfunction
    function automatic logic [31:0] lh  (int rd, int offset, int rs1); return i_type(offset, rs1, 1, rd, 'h03); endfunction
    function automatic logic [31:0] lw  (int rd, int offset, int rs1); return i_type(offset, rs1, 2, rd, 'h03); endfunction
    function automatic logic [31:0] lbu (int rd, int offset, int rs1); return i_type(offset, rs1, 4, rd, 'h03); endfunction
    function automatic logic [31:0] lhu (int rd, int offset, int rs1); return i_type(offset, rs1, 5, rd, 'h03); endfunction

    function automatic logic [31:0] sb  (int rs2, int offset, int rs1); return s_type(offset, rs2, rs1, 0, 'h23); endfunction
    function automatic logic [31:0] sh  (int rs2, int offset, int rs1); return s_type(offset, rs2, rs1, 1, 'h23); endfunction
    function automatic logic [31:0] sw  (int rs2, int offset, int rs1); return s_type(offset, rs2, rs1, 2, 'h23); endfunction

    // ------------------------------------------------------------------------
    // Control transfer, offsets in bytes
    // ------------------------------------------------------------------------

    function automatic logic [31:0] beq  (int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 0); endfunction
    function automatic logic [31:0] bne  (int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 1); endfunction
    function automatic logic [31:0] blt  (int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 4); endfunction
    function automatic logic [31:0] bge  (int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 5); endfunction
    function automatic logic [31:0] bltu (int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 6); endfunction
    function automatic logic [31:0] bgeu (int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 7); endfunction

    function automatic logic [31:0] jal  (int rd, int offset); return j_type(offset, rd); endfunction
    function automatic logic [31:0] jalr (int rd, int rs1, int offset); return i_type(offset, rs1, 0, rd, 'h67); endfunction

    // ------------------------------------------------------------------------
    // System and pseudo-instructions
    // ------------------------------------------------------------------------

    function automatic logic [31:0] fence  (); return 'h0ff0000f; endfunction
    function automatic logic [31:0] ecall  (); return 'h00000073; endfunction
    function automatic logic [31:0] ebreak (); return 'h00100073; endfunction
    function automatic logic [31:0] nop    (); return addi(0, 0, 0); endfunction

    // Upper part of a constant, rounded so that a following addi gives the
    // exact value
    function automatic int upper20(logic [31:0] value);
        logic [31:0] rounded;
        rounded = value + 'h800;
        return int'(rounded[31:12]);
    endfunction

    function automatic int lower12(logic [31:0] value);
        return int'({{20{value[11]}}, value[11:0]});
    endfunction

endpackage
