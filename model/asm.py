#!/usr/bin/env python3
"""Aida-MVU assembler"""

import argparse
import re
import sys

IMEM_BYTES = 8192
DMEM_BYTES = 16384
THREADS = 4

OPCODE_CUSTOM0 = 0x0B

INT_REGS = {f"x{i}": i for i in range(32)}
INT_REGS.update({
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4,
    "t0": 5, "t1": 6, "t2": 7, "s0": 8, "fp": 8, "s1": 9,
    "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15, "a6": 16, "a7": 17,
    "s2": 18, "s3": 19, "s4": 20, "s5": 21, "s6": 22, "s7": 23, "s8": 24, "s9": 25,
    "s10": 26, "s11": 27, "t3": 28, "t4": 29, "t5": 30, "t6": 31,
})
MATRIX_REGS = {f"m{i}": i for i in range(8)}

CSR_NAMES = {
    "mrowmask": 0x800,
    "mcycle": 0xB00,
    "cycle": 0xC00,
    "mhartid": 0xF14,
}

# Base instruction groups: mnemonic -> (opcode, funct3, funct7)
R_TYPE = {
    "add": (0x33, 0, 0x00), "sub": (0x33, 0, 0x20), "sll": (0x33, 1, 0x00),
    "slt": (0x33, 2, 0x00), "sltu": (0x33, 3, 0x00), "xor": (0x33, 4, 0x00),
    "srl": (0x33, 5, 0x00), "sra": (0x33, 5, 0x20), "or": (0x33, 6, 0x00),
    "and": (0x33, 7, 0x00),
    "mul": (0x33, 0, 0x01), "mulh": (0x33, 1, 0x01), "mulhsu": (0x33, 2, 0x01),
    "mulhu": (0x33, 3, 0x01), "div": (0x33, 4, 0x01), "divu": (0x33, 5, 0x01),
    "rem": (0x33, 6, 0x01), "remu": (0x33, 7, 0x01),
}
I_TYPE = {
    "addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7,
}
SHIFT_IMM = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3}
CSR_IMM_OPS = {"csrrwi": 5, "csrrsi": 6, "csrrci": 7}

# Matrix groups: funct3 and op number
MATRIX_ELEMENTWISE = {
    "madd": 0, "msub": 1, "mmin": 2, "mmax": 3,
    "mminu": 4, "mmaxu": 5, "mmov": 6, "mmac": 7,
}
MATRIX_SHIFT = {"msll": 0, "msrl": 1, "msra": 2}
SIZE_SUFFIX = {"b": 0, "h": 1}

BRANCH_ALIASES = {
    "bgt": ("blt", True), "ble": ("bge", True),
    "bgtu": ("bltu", True), "bleu": ("bgeu", True),
}
BRANCH_ZERO = {
    "beqz": ("beq", False), "bnez": ("bne", False),
    "bltz": ("blt", False), "bgez": ("bge", False),
    "blez": ("bge", True), "bgtz": ("blt", True),
}


class AsmError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Expressions


TOKEN_RE = re.compile(r"\s*(0[xX][0-9a-fA-F_]+|0[bB][01_]+|\d[\d_]*|%hi|%lo|[A-Za-z_.$][\w.$]*|<<|>>|[-+*/%&|^~()])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise AsmError(f"bad expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Expression:
    """Recursive-descent evaluator; unknown symbols raise KeyError."""

    PRECEDENCE = [("|",), ("^",), ("&",), ("<<", ">>"), ("+", "-"), ("*", "/", "%")]

    def __init__(self, text, symbols):
        self.tokens = tokenize(text)
        self.position = 0
        self.symbols = symbols
        self.text = text

    def evaluate(self):
        value = self.binary(0)
        if self.position != len(self.tokens):
            raise AsmError(f"bad expression '{self.text}'")
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise AsmError(f"bad expression '{self.text}'")
        self.position += 1
        return token

    def binary(self, level):
        if level == len(self.PRECEDENCE):
            return self.unary()
        value = self.binary(level + 1)
        while self.peek() in self.PRECEDENCE[level]:
            operator = self.take()
            right = self.binary(level + 1)
            if operator == "|":
                value |= right
            elif operator == "^":
                value ^= right
            elif operator == "&":
                value &= right
            elif operator == "<<":
                value <<= right
            elif operator == ">>":
                value >>= right
            elif operator == "+":
                value += right
            elif operator == "-":
                value -= right
            elif operator == "*":
                value *= right
            elif operator == "/":
                if right == 0:
                    raise AsmError("division by zero in expression")
                value = int(value / right)
            elif operator == "%":
                if right == 0:
                    raise AsmError("division by zero in expression")
                value = value - right * int(value / right)
        return value

    def unary(self):
        token = self.peek()
        if token == "-":
            self.take()
            return -self.unary()
        if token == "+":
            self.take()
            return self.unary()
        if token == "~":
            self.take()
            return ~self.unary()
        return self.primary()

    def primary(self):
        token = self.take()
        if token == "(":
            value = self.binary(0)
            if self.take() != ")":
                raise AsmError(f"missing ')' in '{self.text}'")
            return value
        if token in ("%hi", "%lo"):
            if self.take() != "(":
                raise AsmError(f"{token} needs parentheses")
            value = self.binary(0)
            if self.take() != ")":
                raise AsmError(f"missing ')' in '{self.text}'")
            low = signed(value, 12)
            return ((value - low) >> 12) & 0xFFFFF if token == "%hi" else low
        if token[0].isdigit():
            return int(token.replace("_", ""), 0)
        if token in self.symbols:
            return self.symbols[token]
        raise KeyError(token)


# Encoders


def enc_r(opcode, rd, funct3, rs1, rs2, funct7):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def enc_i(opcode, rd, funct3, rs1, imm):
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def enc_s(opcode, funct3, rs1, rs2, imm):
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def enc_b(funct3, rs1, rs2, offset):
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | 0x63


def enc_u(opcode, rd, imm20):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def enc_j(rd, offset):
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


def split_operands(text):
    operands = []
    depth = 0
    current = ""
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            operands.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        operands.append(current.strip())
    return operands


def strip_comment(line):
    for marker in ("#", "//"):
        index = line.find(marker)
        if index >= 0:
            line = line[:index]
    return line.strip()


class Program:
    """Result of assembly: memory images, start PCs and a listing."""

    def __init__(self):
        self.imem = bytearray(IMEM_BYTES)
        self.dmem = bytearray(DMEM_BYTES)
        self.starts = [None] * THREADS
        self.measure = []
        self.symbols = {}
        self.listing = {}
        self.source = ""

    def word(self, address):
        return int.from_bytes(self.imem[address:address + 4], "little")


class Assembler:

    def __init__(self, source_name="<input>"):
        self.source_name = source_name
        self.symbols = {}
        self.line_number = 0
        self.long_forms = {}

    def fail(self, message):
        raise AsmError(f"{self.source_name}:{self.line_number}: {message}")

    # Operand helpers

    def value(self, text, final):
        try:
            return Expression(text, self.symbols).evaluate()
        except KeyError as error:
            if final:
                self.fail(f"undefined symbol '{error.args[0]}'")
            return None
        except AsmError as error:
            self.fail(str(error))

    def int_reg(self, text):
        name = text.strip().lower()
        if name not in INT_REGS:
            self.fail(f"expected an integer register, got '{text}'")
        return INT_REGS[name]

    def matrix_reg(self, text):
        name = text.strip().lower()
        if name not in MATRIX_REGS:
            self.fail(f"expected a matrix register m0..m7, got '{text}'")
        return MATRIX_REGS[name]

    def csr_number(self, text, final):
        name = text.strip().lower()
        if name in CSR_NAMES:
            return CSR_NAMES[name]
        number = self.value(text, final)
        if number is not None and not 0 <= number < 4096:
            self.fail(f"CSR number out of range: {text}")
        return number

    def memory_operand(self, text, final):
        match = re.fullmatch(r"(.*)\(\s*([\w$]+)\s*\)", text.strip())
        if not match:
            self.fail(f"expected offset(register), got '{text}'")
        offset_text = match.group(1).strip()
        offset = self.value(offset_text, final) if offset_text else 0
        return offset, self.int_reg(match.group(2))

    def expect_count(self, operands, count, mnemonic):
        if len(operands) != count:
            self.fail(f"{mnemonic} takes {count} operands, got {len(operands)}")

    def immediate(self, text, bits, final, unsigned_limit=None):
        number = self.value(text, final)
        if number is None:
            return 0
        if unsigned_limit is not None:
            if not 0 <= number < unsigned_limit:
                self.fail(f"immediate {number} out of range")
            return number
        if not fits_signed(number, bits):
            self.fail(f"immediate {number} does not fit {bits} signed bits")
        return number

    def pc_offset(self, text, pc, bits, final):
        target = self.value(text, final)
        if target is None:
            return 0
        offset = target - pc
        if offset % 4:
            self.fail(f"branch target {target:#x} is not word aligned")
        if not fits_signed(offset, bits):
            self.fail(f"branch target {target:#x} out of range")
        return offset

    # Instructions

    def load_immediate(self, rd, number, long_form):
        number = signed(number, 32)
        if not long_form:
            return [enc_i(0x13, rd, 0, 0, number)]
        low = signed(number, 12)
        high = ((number - low) >> 12) & 0xFFFFF
        return [enc_u(0x37, rd, high), enc_i(0x13, rd, 0, rd, low)]

    def encode(self, mnemonic, operands, pc, final, key):
        """Return a list of instruction words (placeholders in the first pass)."""
        base, _, suffix = mnemonic.partition(".")
        ops = operands

        # Pseudo-instructions
        if mnemonic in ("li", "la"):
            self.expect_count(ops, 2, mnemonic)
            rd = self.int_reg(ops[0])
            number = self.value(ops[1], final)
            if key not in self.long_forms:
                self.long_forms[key] = number is None or not fits_signed(signed(number, 32), 12)
            if number is not None and not -(1 << 31) <= number < (1 << 32):
                self.fail(f"{mnemonic} value {number} does not fit 32 bits")
            return self.load_immediate(rd, number or 0, self.long_forms[key])
        if mnemonic == "nop":
            self.expect_count(ops, 0, mnemonic)
            return [enc_i(0x13, 0, 0, 0, 0)]
        if mnemonic == "mv":
            self.expect_count(ops, 2, mnemonic)
            return [enc_i(0x13, self.int_reg(ops[0]), 0, self.int_reg(ops[1]), 0)]
        if mnemonic == "not":
            self.expect_count(ops, 2, mnemonic)
            return [enc_i(0x13, self.int_reg(ops[0]), 4, self.int_reg(ops[1]), -1)]
        if mnemonic == "neg":
            self.expect_count(ops, 2, mnemonic)
            return [enc_r(0x33, self.int_reg(ops[0]), 0, 0, self.int_reg(ops[1]), 0x20)]
        if mnemonic == "seqz":
            self.expect_count(ops, 2, mnemonic)
            return [enc_i(0x13, self.int_reg(ops[0]), 3, self.int_reg(ops[1]), 1)]
        if mnemonic == "snez":
            self.expect_count(ops, 2, mnemonic)
            return [enc_r(0x33, self.int_reg(ops[0]), 3, 0, self.int_reg(ops[1]), 0)]
        if mnemonic in ("j", "call"):
            self.expect_count(ops, 1, mnemonic)
            rd = 0 if mnemonic == "j" else 1
            return [enc_j(rd, self.pc_offset(ops[0], pc, 21, final))]
        if mnemonic == "jal" and len(ops) == 1:
            return [enc_j(1, self.pc_offset(ops[0], pc, 21, final))]
        if mnemonic == "jr":
            self.expect_count(ops, 1, mnemonic)
            return [enc_i(0x67, 0, 0, self.int_reg(ops[0]), 0)]
        if mnemonic == "jalr" and len(ops) == 1:
            return [enc_i(0x67, 1, 0, self.int_reg(ops[0]), 0)]
        if mnemonic == "ret":
            self.expect_count(ops, 0, mnemonic)
            return [enc_i(0x67, 0, 0, 1, 0)]
        if mnemonic in BRANCH_ZERO:
            self.expect_count(ops, 2, mnemonic)
            real, swap = BRANCH_ZERO[mnemonic]
            rs = self.int_reg(ops[0])
            rs1, rs2 = (0, rs) if swap else (rs, 0)
            return [enc_b(BRANCHES[real], rs1, rs2, self.pc_offset(ops[1], pc, 13, final))]
        if mnemonic in BRANCH_ALIASES:
            self.expect_count(ops, 3, mnemonic)
            real, _ = BRANCH_ALIASES[mnemonic]
            rs1, rs2 = self.int_reg(ops[1]), self.int_reg(ops[0])
            return [enc_b(BRANCHES[real], rs1, rs2, self.pc_offset(ops[2], pc, 13, final))]
        if mnemonic in ("csrr", "rdcycle"):
            if mnemonic == "rdcycle":
                self.expect_count(ops, 1, mnemonic)
                ops = [ops[0], "cycle"]
            self.expect_count(ops, 2, mnemonic)
            csr = self.csr_number(ops[1], final) or 0
            return [enc_i(0x73, self.int_reg(ops[0]), 2, 0, csr)]
        if mnemonic in ("csrw", "csrs", "csrc"):
            self.expect_count(ops, 2, mnemonic)
            funct3 = {"csrw": 1, "csrs": 2, "csrc": 3}[mnemonic]
            csr = self.csr_number(ops[0], final) or 0
            return [enc_i(0x73, 0, funct3, self.int_reg(ops[1]), csr)]
        if mnemonic in ("csrwi", "csrsi", "csrci"):
            self.expect_count(ops, 2, mnemonic)
            funct3 = {"csrwi": 5, "csrsi": 6, "csrci": 7}[mnemonic]
            csr = self.csr_number(ops[0], final) or 0
            return [enc_i(0x73, 0, funct3, self.immediate(ops[1], 0, final, 32), csr)]

        # Base instructions
        if mnemonic in R_TYPE:
            self.expect_count(ops, 3, mnemonic)
            opcode, funct3, funct7 = R_TYPE[mnemonic]
            return [enc_r(opcode, self.int_reg(ops[0]), funct3, self.int_reg(ops[1]),
                          self.int_reg(ops[2]), funct7)]
        if mnemonic in I_TYPE:
            self.expect_count(ops, 3, mnemonic)
            return [enc_i(0x13, self.int_reg(ops[0]), I_TYPE[mnemonic], self.int_reg(ops[1]),
                          self.immediate(ops[2], 12, final))]
        if mnemonic in SHIFT_IMM:
            self.expect_count(ops, 3, mnemonic)
            funct3, funct7 = SHIFT_IMM[mnemonic]
            shamt = self.immediate(ops[2], 0, final, 32)
            return [enc_r(0x13, self.int_reg(ops[0]), funct3, self.int_reg(ops[1]), shamt, funct7)]
        if mnemonic in LOADS:
            self.expect_count(ops, 2, mnemonic)
            offset, rs1 = self.memory_operand(ops[1], final)
            if offset is not None and not fits_signed(offset, 12):
                self.fail(f"offset {offset} does not fit 12 signed bits")
            return [enc_i(0x03, self.int_reg(ops[0]), LOADS[mnemonic], rs1, offset or 0)]
        if mnemonic in STORES:
            self.expect_count(ops, 2, mnemonic)
            offset, rs1 = self.memory_operand(ops[1], final)
            if offset is not None and not fits_signed(offset, 12):
                self.fail(f"offset {offset} does not fit 12 signed bits")
            return [enc_s(0x23, STORES[mnemonic], rs1, self.int_reg(ops[0]), offset or 0)]
        if mnemonic in BRANCHES:
            self.expect_count(ops, 3, mnemonic)
            return [enc_b(BRANCHES[mnemonic], self.int_reg(ops[0]), self.int_reg(ops[1]),
                          self.pc_offset(ops[2], pc, 13, final))]
        if mnemonic in ("lui", "auipc"):
            self.expect_count(ops, 2, mnemonic)
            opcode = 0x37 if mnemonic == "lui" else 0x17
            return [enc_u(opcode, self.int_reg(ops[0]), self.immediate(ops[1], 0, final, 1 << 20))]
        if mnemonic == "jal":
            self.expect_count(ops, 2, mnemonic)
            return [enc_j(self.int_reg(ops[0]), self.pc_offset(ops[1], pc, 21, final))]
        if mnemonic == "jalr":
            if len(ops) == 2:
                offset, rs1 = self.memory_operand(ops[1], final)
            else:
                self.expect_count(ops, 3, mnemonic)
                rs1 = self.int_reg(ops[1])
                offset = self.value(ops[2], final)
            if offset is not None and not fits_signed(offset, 12):
                self.fail(f"offset {offset} does not fit 12 signed bits")
            return [enc_i(0x67, self.int_reg(ops[0]), 0, rs1, offset or 0)]
        if mnemonic in CSR_OPS:
            self.expect_count(ops, 3, mnemonic)
            csr = self.csr_number(ops[1], final) or 0
            return [enc_i(0x73, self.int_reg(ops[0]), CSR_OPS[mnemonic], self.int_reg(ops[2]), csr)]
        if mnemonic in CSR_IMM_OPS:
            self.expect_count(ops, 3, mnemonic)
            csr = self.csr_number(ops[1], final) or 0
            return [enc_i(0x73, self.int_reg(ops[0]), CSR_IMM_OPS[mnemonic],
                          self.immediate(ops[2], 0, final, 32), csr)]
        if mnemonic == "fence":
            return [0x0FF0000F]
        if mnemonic == "ecall":
            self.expect_count(ops, 0, mnemonic)
            return [0x00000073]
        if mnemonic == "ebreak":
            self.expect_count(ops, 0, mnemonic)
            return [0x00100073]

        # Matrix instructions
        if mnemonic in ("mld", "mst"):
            self.expect_count(ops, 3, mnemonic)
            offset, base_reg = self.memory_operand(ops[1], final)
            if offset:
                self.fail(f"{mnemonic} takes (register) with no offset")
            funct3 = 0 if mnemonic == "mld" else 1
            return [enc_r(OPCODE_CUSTOM0, self.matrix_reg(ops[0]), funct3, base_reg,
                          self.int_reg(ops[2]), 0)]
        if base in MATRIX_ELEMENTWISE or base in MATRIX_SHIFT or base == "mdot":
            if suffix not in SIZE_SUFFIX:
                self.fail(f"{base} needs a size suffix .b (int8) or .h (int16)")
            size = SIZE_SUFFIX[suffix]
            if base == "mmov" and len(ops) == 2:
                ops = ops + ["m0"]
            self.expect_count(ops, 3, mnemonic)
            if base in MATRIX_ELEMENTWISE:
                funct7 = (MATRIX_ELEMENTWISE[base] << 1) | size
                return [enc_r(OPCODE_CUSTOM0, self.matrix_reg(ops[0]), 2, self.matrix_reg(ops[1]),
                              self.matrix_reg(ops[2]), funct7)]
            if base in MATRIX_SHIFT:
                funct7 = (MATRIX_SHIFT[base] << 1) | size
                return [enc_r(OPCODE_CUSTOM0, self.matrix_reg(ops[0]), 3, self.matrix_reg(ops[1]),
                              self.int_reg(ops[2]), funct7)]
            vector_row = self.immediate(ops[2], 0, final, 8)
            funct7 = (vector_row << 1) | size
            return [enc_r(OPCODE_CUSTOM0, 0, 4, self.matrix_reg(ops[0]), self.matrix_reg(ops[1]), funct7)]
        if mnemonic == "maccz":
            self.expect_count(ops, 0, mnemonic)
            return [enc_r(OPCODE_CUSTOM0, 0, 5, 0, 0, 0)]
        if mnemonic == "maccmv":
            self.expect_count(ops, 2, mnemonic)
            row = self.immediate(ops[1], 0, final, 8)
            return [enc_r(OPCODE_CUSTOM0, self.matrix_reg(ops[0]), 5, 0, row, 2)]

        self.fail(f"unknown instruction '{mnemonic}'")

    # Passes

    def run_pass(self, lines, program, final):
        section = "text"
        location = {"text": 0, "data": 0}
        owner = {}

        def emit(data, where):
            memory = program.imem if where == "text" else program.dmem
            start = location[where]
            if start + len(data) > len(memory):
                self.fail(f"{where} address {start + len(data) - 1:#x} beyond the {len(memory)}-byte memory")
            if final:
                for index, byte in enumerate(data):
                    slot = (where, start + index)
                    if slot in owner:
                        self.fail(f"{where} byte {start + index:#x} already written by line {owner[slot]}")
                    owner[slot] = self.line_number
                    memory[start + index] = byte
            location[where] = start + len(data)

        for self.line_number, raw in enumerate(lines, start=1):
            line = strip_comment(raw)
            while True:
                match = re.match(r"([A-Za-z_.$][\w.$]*)\s*:(.*)", line)
                if not match:
                    break
                label = match.group(1)
                if not final:
                    if label in self.symbols:
                        self.fail(f"label '{label}' defined twice")
                    self.symbols[label] = location[section]
                line = match.group(2).strip()
            if not line:
                continue

            mnemonic, _, rest = line.partition(" ")
            mnemonic = mnemonic.lower()
            rest = rest.strip()

            # Directives
            if mnemonic.startswith("."):
                if mnemonic == ".thread":
                    parts = rest.replace(",", " ").split()
                    if len(parts) != 2:
                        self.fail(".thread takes a thread number and a label")
                    thread = self.value(parts[0], True)
                    if thread not in range(THREADS):
                        self.fail(f"thread {parts[0]} out of range")
                    if final:
                        if program.starts[thread] is not None:
                            self.fail(f"thread {thread} has two start labels")
                        start = self.value(parts[1], True)
                        if start % 4 or not 0 <= start < IMEM_BYTES:
                            self.fail(f"start address {start:#x} of thread {thread} is not a word address in the instruction memory")
                        program.starts[thread] = start
                elif mnemonic == ".data":
                    section = "data"
                    if rest:
                        address = self.value(rest, True)
                        if not 0 <= address < DMEM_BYTES:
                            self.fail(f".data address {address:#x} outside the scratchpad")
                        location["data"] = address
                elif mnemonic == ".text":
                    section = "text"
                    if rest:
                        address = self.value(rest, True)
                        if not 0 <= address < IMEM_BYTES or address % 4:
                            self.fail(f".text address {address:#x} is not a word address in the instruction memory")
                        location["text"] = address
                elif mnemonic in (".word", ".half", ".byte"):
                    width = {".word": 4, ".half": 2, ".byte": 1}[mnemonic]
                    for item in split_operands(rest):
                        number = self.value(item, final)
                        if number is None:
                            number = 0
                        if not -(1 << (8 * width - 1)) <= number < (1 << (8 * width)):
                            self.fail(f"{mnemonic} value {item} does not fit {8 * width} bits")
                        emit((number & ((1 << (8 * width)) - 1)).to_bytes(width, "little"), section)
                elif mnemonic == ".space":
                    parts = split_operands(rest)
                    count = self.value(parts[0], True)
                    fill = self.value(parts[1], True) if len(parts) > 1 else 0
                    if count < 0 or not 0 <= fill < 256:
                        self.fail(".space needs a size and an optional byte fill")
                    emit(bytes([fill]) * count, section)
                elif mnemonic in (".align", ".balign"):
                    amount = self.value(rest, True)
                    boundary = 1 << amount if mnemonic == ".align" else amount
                    if boundary <= 0 or boundary & (boundary - 1):
                        self.fail(f"{mnemonic} {rest} is not a power of two")
                    padding = -location[section] % boundary
                    emit(bytes(padding), section)
                elif mnemonic == ".measure":
                    parts = split_operands(rest)
                    if len(parts) != 2:
                        self.fail(".measure takes a scratchpad address and a size")
                    start, size = self.value(parts[0], True), self.value(parts[1], True)
                    if size <= 0 or not 0 <= start < start + size <= DMEM_BYTES:
                        self.fail(f".measure range {rest} outside the scratchpad")
                    if final:
                        program.measure.append((start, start + size))
                elif mnemonic in (".equ", ".set"):
                    parts = split_operands(rest)
                    if len(parts) != 2:
                        self.fail(f"{mnemonic} takes a name and a value")
                    if not final:
                        if parts[0] in self.symbols:
                            self.fail(f"symbol '{parts[0]}' defined twice")
                        self.symbols[parts[0]] = self.value(parts[1], True)
                else:
                    self.fail(f"unknown directive '{mnemonic}'")
                continue

            if section != "text":
                self.fail("instructions must be in the .text section")
            pc = location["text"]
            if pc % 4:
                self.fail(f"instruction at unaligned address {pc:#x}")
            words = self.encode(mnemonic, split_operands(rest), pc, final, self.line_number)
            for index, word in enumerate(words):
                if final:
                    program.listing[pc + 4 * index] = (self.line_number, raw.strip())
                emit(word.to_bytes(4, "little"), "text")

    def assemble(self, text):
        lines = text.splitlines()
        program = Program()
        program.source = text
        self.run_pass(lines, program, final=False)
        self.run_pass(lines, program, final=True)
        program.symbols = dict(self.symbols)
        return program


def assemble_file(path):
    with open(path) as handle:
        text = handle.read()
    return Assembler(path).assemble(text)


def main():
    parser = argparse.ArgumentParser(description="Assemble an Aida-MVU program and print its listing.")
    parser.add_argument("source")
    arguments = parser.parse_args()
    try:
        program = assemble_file(arguments.source)
    except AsmError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for address in sorted(program.listing):
        line_number, text = program.listing[address]
        print(f"{address:04x}  {program.word(address):08x}  {line_number:4d}  {text}")
    for thread, start in enumerate(program.starts):
        if start is not None:
            print(f"thread {thread} starts at {start:#06x}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BrokenPipeError:
        sys.exit(0)
