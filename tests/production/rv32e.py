# ============================================================================
# rv32e.py      RV32E encoder and instruction model for the test program
# ============================================================================

MASK = 0xFFFFFFFF

REGISTERS = {f"x{index}": index for index in range(16)}
REGISTERS.update({"zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
                  "s0": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15})

# ============================================================================
# Encoding
# ============================================================================


def register(name):
    if name not in REGISTERS:
        raise ValueError(f"not an RV32E register: {name}")
    return REGISTERS[name]


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def r_type(funct7, funct3, opcode, rd, rs1, rs2):
    return (funct7 << 25) | (register(rs2) << 20) | (register(rs1) << 15) | (funct3 << 12) | (register(rd) << 7) | opcode


def i_type(funct3, opcode, rd, rs1, immediate):
    if not signed_fits(immediate, 12):
        raise ValueError(f"immediate {immediate} does not fit 12 bits")
    return ((immediate & 0xFFF) << 20) | (register(rs1) << 15) | (funct3 << 12) | (register(rd) << 7) | opcode


def s_type(funct3, rs1, rs2, offset):
    if not signed_fits(offset, 12):
        raise ValueError(f"offset {offset} does not fit 12 bits")
    offset &= 0xFFF
    return ((offset >> 5) << 25) | (register(rs2) << 20) | (register(rs1) << 15) | (funct3 << 12) | ((offset & 0x1F) << 7) | 0x23


def b_type(funct3, rs1, rs2, offset):
    if offset % 2 or not signed_fits(offset, 13):
        raise ValueError(f"branch offset {offset} out of range")
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (register(rs2) << 20) | (register(rs1) << 15) \
        | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | 0x63


def j_type(rd, offset):
    if offset % 2 or not signed_fits(offset, 21):
        raise ValueError(f"jump offset {offset} out of range")
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) \
        | (((offset >> 12) & 0xFF) << 12) | (register(rd) << 7) | 0x6F


def u_type(opcode, rd, upper):
    if not 0 <= upper < (1 << 20):
        raise ValueError(f"upper immediate {upper:#x} does not fit 20 bits")
    return (upper << 12) | (register(rd) << 7) | opcode


ENCODERS = {
    "lui":   lambda rd, upper: u_type(0x37, rd, upper),
    "addi":  lambda rd, rs1, imm: i_type(0b000, 0x13, rd, rs1, imm),
    "xori":  lambda rd, rs1, imm: i_type(0b100, 0x13, rd, rs1, imm),
    "slli":  lambda rd, rs1, shamt: i_type(0b001, 0x13, rd, rs1, shamt),
    "srli":  lambda rd, rs1, shamt: i_type(0b101, 0x13, rd, rs1, shamt),
    "add":   lambda rd, rs1, rs2: r_type(0, 0b000, 0x33, rd, rs1, rs2),
    "xor":   lambda rd, rs1, rs2: r_type(0, 0b100, 0x33, rd, rs1, rs2),
    "lw":    lambda rd, rs1, offset: i_type(0b010, 0x03, rd, rs1, offset),
    "sw":    lambda rs2, rs1, offset: s_type(0b010, rs1, rs2, offset),
    "bne":   lambda rs1, rs2, offset: b_type(0b001, rs1, rs2, offset),
    "jal":   lambda rd, offset: j_type(rd, offset),
    "jalr":  lambda rd, rs1, offset: i_type(0b000, 0x67, rd, rs1, offset),
    "ecall": lambda: 0x00000073,
}

# ============================================================================
# Assembler
# ============================================================================


class Assembler:
    """Word-addressed program with labels, placed at any instruction word."""

    def __init__(self):
        self.words   = {}
        self.source  = {}
        self.labels  = {}
        self.pending = []
        self.here    = 0

    def origin(self, word):
        self.here = word

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name} defined twice")
        self.labels[name] = self.here

    def emit(self, mnemonic, *operands):
        if self.here in self.words or any(item[0] == self.here for item in self.pending):
            raise ValueError(f"word {self.here} used twice")
        self.pending.append((self.here, mnemonic, operands))
        self.here += 1

    def assemble(self):
        for word, mnemonic, operands in self.pending:
            resolved = []
            for operand in operands:
                if isinstance(operand, str) and operand.startswith("@"):
                    resolved.append(4 * (self.labels[operand[1:]] - word))
                else:
                    resolved.append(operand)
            self.words[word]  = ENCODERS[mnemonic](*resolved)
            self.source[word] = (mnemonic, tuple(resolved))
        return self.words

# ============================================================================
# Instruction model
# ============================================================================

DATA_BASE   = 0x00010000
DATA_WORDS  = 512
OUTPUT_PORT = 0x00020000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_fields(word):
    return {
        "opcode": word & 0x7F, "rd": (word >> 7) & 0x1F, "funct3": (word >> 12) & 7,
        "rs1": (word >> 15) & 0x1F, "rs2": (word >> 20) & 0x1F, "funct7": word >> 25,
        "i": signed(word >> 20, 12),
        "s": signed(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12),
        "b": signed((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5)
                    | (((word >> 8) & 0xF) << 1), 13),
        "j": signed((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11)
                    | (((word >> 21) & 0x3FF) << 1), 21),
    }


def run(words, step_limit=1_000_000):
    """Run one core to ECALL; gives output writes, entries and steps.

    Covers only the instructions that ENCODERS lists, and stops with an
    error on anything else, so the model can't silently drift from the
    program it checks.
    """
    x       = [0] * 16
    memory  = [None] * DATA_WORDS
    outputs = []
    entries = 0
    pc      = 0
    for step in range(step_limit):
        word = words.get(pc // 4)
        if word is None:
            raise ValueError(f"fetch from an unwritten word {pc // 4}")
        f = decode_fields(word)
        named = []
        if f["opcode"] not in (0x23, 0x63):
            named.append(f["rd"])
        if f["opcode"] not in (0x37, 0x6F):
            named.append(f["rs1"])
        if f["opcode"] in (0x33, 0x23, 0x63):
            named.append(f["rs2"])
        if word != 0x00000073 and max(named) > 15:
            raise ValueError(f"register above x15 at word {pc // 4}")
        next_pc = pc + 4
        op, funct3 = f["opcode"], f["funct3"]
        value = None
        if word == 0x00000073:
            return {"outputs": outputs, "entries": entries, "steps": step + 1, "registers": x, "memory": memory}
        elif op == 0x37:
            value = word & 0xFFFFF000
        elif op == 0x13 and funct3 == 0b000:
            value = x[f["rs1"]] + f["i"]
        elif op == 0x13 and funct3 == 0b100:
            value = x[f["rs1"]] ^ f["i"]
        elif op == 0x13 and funct3 == 0b001 and f["funct7"] == 0:
            value = x[f["rs1"]] << (f["i"] & 31)
        elif op == 0x13 and funct3 == 0b101 and f["funct7"] == 0:
            value = x[f["rs1"]] >> (f["i"] & 31)
        elif op == 0x33 and funct3 == 0b000 and f["funct7"] == 0:
            value = x[f["rs1"]] + x[f["rs2"]]
        elif op == 0x33 and funct3 == 0b100 and f["funct7"] == 0:
            value = x[f["rs1"]] ^ x[f["rs2"]]
        elif op == 0x03 and funct3 == 0b010:
            address = (x[f["rs1"]] + f["i"]) & MASK
            offset  = address - DATA_BASE
            if address % 4 or not 0 <= offset < 4 * DATA_WORDS or memory[offset // 4] is None:
                raise ValueError(f"load from {address:#x} at word {pc // 4}")
            value = memory[offset // 4]
        elif op == 0x23 and funct3 == 0b010:
            address = (x[f["rs1"]] + f["s"]) & MASK
            data    = x[f["rs2"]]
            if address == OUTPUT_PORT:
                outputs.append(data & 0xFFFF)
            elif address % 4 == 0 and 0 <= address - DATA_BASE < 4 * DATA_WORDS:
                memory[(address - DATA_BASE) // 4] = data
            else:
                raise ValueError(f"store to {address:#x} at word {pc // 4}")
            entries += 1
        elif op == 0x63 and funct3 == 0b001:
            if x[f["rs1"]] != x[f["rs2"]]:
                next_pc = pc + f["b"]
        elif op == 0x6F:
            value   = pc + 4
            next_pc = pc + f["j"]
        elif op == 0x67 and funct3 == 0b000:
            value   = pc + 4
            next_pc = (x[f["rs1"]] + f["i"]) & ~1
        else:
            raise ValueError(f"instruction {word:#010x} at word {pc // 4} is outside the model")
        if value is not None and f["rd"] != 0:
            x[f["rd"]] = value & MASK
        pc = next_pc & MASK
    raise ValueError("program did not reach ECALL")

# ============================================================================
# Known encodings
# ============================================================================

# Encodings as the LLVM assembler gives them for riscv32 with the E extension,
# used by the generator's self-test.
KNOWN = [
    (("addi", "x1", "x0", 1),         0x00100093),
    (("addi", "x5", "x5", -1),        0xFFF28293),
    (("lui", "x1", 0x10),             0x000100B7),
    (("sw", "x7", "x6", 0),           0x00732023),
    (("sw", "x2", "x1", -4),          0xFE20AE23),
    (("lw", "x8", "x6", 4),           0x00432403),
    (("bne", "x3", "x5", -16),        0xFE5198E3),
    (("jal", "x1", 2048),             0x001000EF),
    (("jalr", "x0", "x1", 0),         0x00008067),
    (("xori", "x8", "x8", -1),        0xFFF44413),
    (("srli", "x10", "x9", 16),       0x0104D513),
    (("slli", "x10", "x9", 3),        0x00349513),
    (("add", "x9", "x9", "x8"),       0x008484B3),
    (("xor", "x9", "x9", "x10"),      0x00A4C4B3),
    (("ecall",),                      0x00000073),
]


def check_known():
    failures = []
    for (mnemonic, *operands), expected in KNOWN:
        got = ENCODERS[mnemonic](*operands)
        if got != expected:
            failures.append(f"{mnemonic} {', '.join(map(str, operands))}: {got:#010x}, expected {expected:#010x}")
    return failures
