#!/usr/bin/env python3
"""Aida-MVU architectural model"""

import argparse
import random
import struct
import sys

import asm

THREADS = 4
MREGS = 8
ROWS = 8
ROW_BYTES = 32
ACCUMULATORS = 8
IMEM_MASK = 0x1FFF
DMEM_MASK = 0x3FFF
WORD_MASK = 0xFFFFFFFF

CSR_MROWMASK = 0x800
CSR_MCYCLE = 0xB00
CSR_CYCLE = 0xC00
CSR_MHARTID = 0xF14
MROWMASK_RESET = 0xFF

ELEMENTWISE_NAMES = ["madd", "msub", "mmin", "mmax", "mminu", "mmaxu", "mmov", "mmac"]
SHIFT_NAMES = ["msll", "msrl", "msra"]


class ModelError(Exception):
    """A program did something that the specification leaves undefined."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


ELEMENT_FORMATS = {(0, True): "<32b", (0, False): "<32B", (1, True): "<16h", (1, False): "<16H"}


def row_elements(row, size, signed):
    return list(struct.unpack(ELEMENT_FORMATS[size, signed], row))


def pack_row(values, size):
    bits = 8 if size == 0 else 16
    step = bits // 8
    row = bytearray()
    for value in values:
        row += (value & ((1 << bits) - 1)).to_bytes(step, "little")
    return row


def elementwise(op, size, first, second, destination):
    bits = 8 if size == 0 else 16
    mask = (1 << bits) - 1
    a_signed = row_elements(first, size, True)
    b_signed = row_elements(second, size, True)
    a_unsigned = row_elements(first, size, False)
    b_unsigned = row_elements(second, size, False)
    d_values = row_elements(destination, size, False)
    result = []
    for index in range(len(a_signed)):
        a, b = a_signed[index], b_signed[index]
        au, bu = a_unsigned[index], b_unsigned[index]
        if op == 0:
            value = a + b
        elif op == 1:
            value = a - b
        elif op == 2:
            value = min(a, b)
        elif op == 3:
            value = max(a, b)
        elif op == 4:
            value = min(au, bu)
        elif op == 5:
            value = max(au, bu)
        elif op == 6:
            value = a
        else:
            value = d_values[index] + a * b
        result.append(value & mask)
    return pack_row(result, size)


def shift(op, size, source, amount):
    bits = 8 if size == 0 else 16
    mask = (1 << bits) - 1
    amount %= bits
    result = []
    for unsigned_value, signed_value in zip(row_elements(source, size, False), row_elements(source, size, True)):
        if op == 0:
            value = unsigned_value << amount
        elif op == 1:
            value = unsigned_value >> amount
        else:
            value = signed_value >> amount
        result.append(value & mask)
    return pack_row(result, size)


def dot(size, matrix_row, vector_row):
    total = 0
    for a, b in zip(row_elements(matrix_row, size, True), row_elements(vector_row, size, True)):
        total += a * b
    return total


class Thread:

    def __init__(self, number, start):
        self.number = number
        self.pc = start if start is not None else 0
        self.running = start is not None
        self.started = start is not None
        self.x = [0] * 32
        self.defined = [True] + [False] * 31
        self.rowmask = MROWMASK_RESET
        self.instructions = 0
        self.halt_reason = None
        self.halt_pc = None


class AidaModel:

    def __init__(self, program, row_mask_revision=False, trace=None):
        self.program = program
        self.imem = bytes(program.imem)
        self.dmem = bytearray(program.dmem)
        self.row_mask_revision = row_mask_revision
        self.trace = trace
        self.threads = [Thread(number, program.starts[number]) for number in range(THREADS)]
        self.mreg = [[[bytearray(ROW_BYTES) for _ in range(ROWS)] for _ in range(MREGS)]
                     for _ in range(THREADS)]
        self.acc = [[0] * ACCUMULATORS for _ in range(THREADS)]

        # Registers and accumulators start undefined; a row or sum built from undefined data stays so
        self.mdef = [[[False] * ROWS for _ in range(MREGS)] for _ in range(THREADS)]
        self.accdef = [[False] * ACCUMULATORS for _ in range(THREADS)]
        self.executed = 0
        self.stats = {"mdot": 0, "matrix": 0, "mld": 0, "mst": 0}

    # Memory

    def fetch(self, pc):
        return int.from_bytes(self.imem[pc:pc + 4], "little")

    # A misaligned halfword or word goes to its aligned containing unit
    def load(self, address, size, thread):
        address &= DMEM_MASK & ~(size - 1)
        return int.from_bytes(self.dmem[address:address + size], "little")

    def store(self, address, size, value, thread):
        address &= DMEM_MASK & ~(size - 1)
        self.dmem[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def read_row(self, address):
        return bytearray(self.dmem[(address + index) & DMEM_MASK] for index in range(ROW_BYTES))

    def write_row(self, address, row):
        for index in range(ROW_BYTES):
            self.dmem[(address + index) & DMEM_MASK] = row[index]

    def row_enabled(self, thread, row):
        return not self.row_mask_revision or (thread.rowmask >> row) & 1

    # CSRs

    def csr_read(self, thread, number):
        if number == CSR_MHARTID:
            return thread.number
        if number == CSR_MROWMASK:
            return thread.rowmask
        if number in (CSR_CYCLE, CSR_MCYCLE):
            return self.executed & WORD_MASK
        return 0

    def csr_write(self, thread, number, value):
        if number == CSR_MROWMASK:
            thread.rowmask = value & 0xFF

    # Execution

    def halt(self, thread, reason):
        thread.running = False
        thread.halt_reason = reason
        thread.halt_pc = thread.pc

    def step(self, thread):
        word = self.fetch(thread.pc)
        x = thread.x
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        funct3 = (word >> 12) & 7
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        funct7 = word >> 25
        imm_i = to_signed(word >> 20, 12)
        imm_s = to_signed(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
        imm_b = to_signed((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                          | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
        imm_j = to_signed((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                          | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
        a = x[rs1]
        b = x[rs2]
        self.check_sources(thread, word, opcode, funct3, rs1, rs2)
        next_pc = (thread.pc + 4) & IMEM_MASK
        result = None
        note = ""

        if opcode == 0x37:
            result = word & 0xFFFFF000
        elif opcode == 0x17:
            result = (thread.pc + (word & 0xFFFFF000)) & WORD_MASK
        elif opcode == 0x6F:
            result = thread.pc + 4
            next_pc = self.jump_target(thread, thread.pc + imm_j)
        elif opcode == 0x67 and funct3 == 0:
            result = thread.pc + 4
            next_pc = self.jump_target(thread, (a + imm_i) & ~1)
        elif opcode == 0x63 and funct3 not in (2, 3):
            sa, sb = to_signed(a, 32), to_signed(b, 32)
            taken = {0: a == b, 1: a != b, 4: sa < sb, 5: sa >= sb, 6: a < b, 7: a >= b}[funct3]
            if taken:
                next_pc = self.jump_target(thread, thread.pc + imm_b)
        elif opcode == 0x03 and funct3 in (0, 1, 2, 4, 5):
            size = 1 << (funct3 & 3)
            value = self.load(a + imm_i, size, thread)
            result = to_signed(value, 8 * size) & WORD_MASK if funct3 < 4 else value
        elif opcode == 0x23 and funct3 in (0, 1, 2):
            self.store(a + imm_s, 1 << funct3, b, thread)
        elif opcode == 0x13 and self.shift_immediate_legal(funct3, funct7):
            shamt = rs2
            sa = to_signed(a, 32)
            if funct3 == 0:
                result = a + imm_i
            elif funct3 == 1:
                result = a << shamt
            elif funct3 == 2:
                result = int(sa < imm_i)
            elif funct3 == 3:
                result = int(a < (imm_i & WORD_MASK))
            elif funct3 == 4:
                result = a ^ (imm_i & WORD_MASK)
            elif funct3 == 5:
                result = sa >> shamt if funct7 else a >> shamt
            elif funct3 == 6:
                result = a | (imm_i & WORD_MASK)
            else:
                result = a & imm_i
        elif opcode == 0x33 and (funct7 in (0, 1) or funct7 == 0x20 and funct3 in (0, 5)):
            result = self.alu(funct7, funct3, a, b)
        elif opcode == 0x0F and funct3 == 0:
            pass
        elif opcode == 0x73 and funct3 == 0 and word in (0x00000073, 0x00100073):
            self.halt(thread, "ecall" if word == 0x73 else "ebreak")
            return self.finish(thread, word, None, rd, thread.pc, "")
        elif opcode == 0x73 and funct3 in (1, 2, 3, 5, 6, 7):
            csr = word >> 20
            source = a if funct3 < 4 else rs1
            old = self.csr_read(thread, csr)
            writes = funct3 in (1, 5) or rs1 != 0
            if writes:
                if funct3 & 3 == 1:
                    new = source
                elif funct3 & 3 == 2:
                    new = old | source
                else:
                    new = old & ~source
                self.csr_write(thread, csr, new & WORD_MASK)
            result = old
        elif opcode == asm.OPCODE_CUSTOM0 and self.matrix_legal(funct3, funct7, rd, rs1, rs2):
            note = self.matrix(thread, funct3, funct7, rd, rs1, rs2)
        else:
            self.halt(thread, f"illegal {word:#010x}")
            return self.finish(thread, word, None, rd, thread.pc, "")

        return self.finish(thread, word, result, rd, next_pc, note)

    def check_sources(self, thread, word, opcode, funct3, rs1, rs2):
        reads = []
        if opcode in (0x33, 0x23, 0x63):
            reads = [rs1, rs2]
        elif opcode in (0x13, 0x03, 0x67) or opcode == 0x73 and funct3 in (1, 2, 3):
            reads = [rs1]
        elif opcode == asm.OPCODE_CUSTOM0 and funct3 in (0, 1):
            reads = [rs1, rs2]
        elif opcode == asm.OPCODE_CUSTOM0 and funct3 == 3:
            reads = [rs2]
        for register in reads:
            if not thread.defined[register]:
                raise ModelError(f"thread {thread.number} pc {thread.pc:#06x}: reads x{register} before writing it")

    def finish(self, thread, word, result, rd, next_pc, note):
        if result is not None and rd != 0:
            thread.x[rd] = result & WORD_MASK
            thread.defined[rd] = True
        if self.trace:
            written = f"x{rd}={thread.x[rd]:#010x}" if result is not None and rd != 0 else ""
            source = self.program.listing.get(thread.pc, (0, ""))[1]
            halted = f"halt ({thread.halt_reason})" if not thread.running else ""
            print(f"t{thread.number} {thread.pc:04x} {word:08x}  {source:<32} {written} {note} {halted}".rstrip(),
                  file=self.trace)
        thread.instructions += 1
        self.executed += 1
        thread.pc = next_pc

    def jump_target(self, thread, target):
        target &= WORD_MASK
        if target & 3:
            raise ModelError(f"thread {thread.number} pc {thread.pc:#06x}: jump to misaligned address {target:#x}")
        return target & IMEM_MASK

    @staticmethod
    def shift_immediate_legal(funct3, funct7):
        if funct3 == 1:
            return funct7 == 0
        if funct3 == 5:
            return funct7 in (0, 0x20)
        return True

    @staticmethod
    def alu(funct7, funct3, a, b):
        sa, sb = to_signed(a, 32), to_signed(b, 32)
        if funct7 == 1:
            if funct3 == 0:
                return a * b
            if funct3 == 1:
                return (sa * sb) >> 32
            if funct3 == 2:
                return (sa * b) >> 32
            if funct3 == 3:
                return (a * b) >> 32
            if funct3 == 4:
                if b == 0:
                    return WORD_MASK
                if sa == -(1 << 31) and sb == -1:
                    return a
                quotient = abs(sa) // abs(sb)
                return quotient if (sa < 0) == (sb < 0) else -quotient
            if funct3 == 5:
                return WORD_MASK if b == 0 else a // b
            if funct3 == 6:
                if b == 0:
                    return a
                if sa == -(1 << 31) and sb == -1:
                    return 0
                remainder = abs(sa) % abs(sb)
                return remainder if sa >= 0 else -remainder
            return a if b == 0 else a % b
        shamt = b & 0x1F
        if funct3 == 0:
            return a - b if funct7 else a + b
        if funct3 == 1:
            return a << shamt
        if funct3 == 2:
            return int(sa < sb)
        if funct3 == 3:
            return int(a < b)
        if funct3 == 4:
            return a ^ b
        if funct3 == 5:
            return sa >> shamt if funct7 else a >> shamt
        if funct3 == 6:
            return a | b
        return a & b

    # Matrix instructions

    @staticmethod
    def matrix_legal(funct3, funct7, rd, rs1, rs2):
        if funct3 in (0, 1):
            return funct7 == 0 and rd < 8
        if funct3 == 2:
            return funct7 < 16 and rd < 8 and rs1 < 8 and rs2 < 8
        if funct3 == 3:
            return (funct7 >> 1) < 3 and rd < 8 and rs1 < 8
        if funct3 == 4:
            return funct7 < 16 and rs1 < 8 and rs2 < 8
        if funct3 == 5:
            return funct7 == 0 or (funct7 == 2 and rd < 8)
        return False

    def matrix(self, thread, funct3, funct7, rd, rs1, rs2):
        registers = self.mreg[thread.number]
        accumulator = self.acc[thread.number]
        defined = self.mdef[thread.number]
        accdef = self.accdef[thread.number]
        size = funct7 & 1
        op = funct7 >> 1
        self.stats["matrix"] += 1

        if funct3 == 0:
            base, pitch = thread.x[rs1], thread.x[rs2]
            for row in range(ROWS):
                data = self.read_row(base + row * pitch)
                if self.row_enabled(thread, row):
                    registers[rd][row] = data
                    defined[rd][row] = True
            self.stats["mld"] += 1
            return f"m{rd} <- rows at {base & DMEM_MASK:#06x} pitch {to_signed(pitch, 32)}"

        if funct3 == 1:
            base, pitch = thread.x[rs1], thread.x[rs2]
            for row in range(ROWS):
                if not defined[rd][row]:
                    raise ModelError(f"thread {thread.number} pc {thread.pc:#06x}: mst stores row {row} of m{rd}, "
                                     f"which holds undefined data")
                self.write_row(base + row * pitch, registers[rd][row])
            self.stats["mst"] += 1
            return f"m{rd} -> rows at {base & DMEM_MASK:#06x} pitch {to_signed(pitch, 32)}"

        if funct3 == 2:
            results = [elementwise(op, size, registers[rs1][row], registers[rs2][row], registers[rd][row])
                       for row in range(ROWS)]
            valid = [defined[rs1][row] and (op == 6 or defined[rs2][row]) and (op != 7 or defined[rd][row])
                     for row in range(ROWS)]
            for row in range(ROWS):
                if self.row_enabled(thread, row):
                    registers[rd][row] = results[row]
                    defined[rd][row] = valid[row]
            return f"{ELEMENTWISE_NAMES[op]}.{'bh'[size]} m{rd}, m{rs1}, m{rs2}"

        if funct3 == 3:
            amount = thread.x[rs2]
            results = [shift(op, size, registers[rs1][row], amount) for row in range(ROWS)]
            valid = [defined[rs1][row] for row in range(ROWS)]
            for row in range(ROWS):
                if self.row_enabled(thread, row):
                    registers[rd][row] = results[row]
                    defined[rd][row] = valid[row]
            return f"{SHIFT_NAMES[op]}.{'bh'[size]} m{rd}, m{rs1} by {amount % (8 << size)}"

        if funct3 == 4:
            vector_row = op
            vector = registers[rs2][vector_row]
            for row in range(ROWS):
                if self.row_enabled(thread, row):
                    total = accumulator[row] + dot(size, registers[rs1][row], vector)
                    accumulator[row] = total & WORD_MASK
                    accdef[row] = accdef[row] and defined[rs1][row] and defined[rs2][vector_row]
            self.stats["mdot"] += 1
            return "acc " + " ".join(f"{value:08x}" for value in accumulator)

        if funct7 == 0:
            accumulator[:] = [0] * ACCUMULATORS
            accdef[:] = [True] * ACCUMULATORS
            return "acc cleared"

        row = rs2 & 7
        if self.row_enabled(thread, row):
            registers[rd][row] = bytearray(b"".join(value.to_bytes(4, "little") for value in accumulator))
            defined[rd][row] = all(accdef)
        return f"m{rd}[{row}] <- acc"

    # Scheduling

    def run(self, order="round-robin", seed=0, max_steps=2_000_000):
        """Run until every started thread halts; threads take one instruction each in turn."""
        chooser = random.Random(seed)
        steps = 0
        while True:
            running = [thread for thread in self.threads if thread.running]
            if not running:
                return
            if order == "round-robin":
                batch = running
            elif order == "reverse":
                batch = running[::-1]
            else:
                # Random bursts so that one thread can run far ahead of another
                batch = [chooser.choice(running)] * chooser.choice((1, 1, 2, 5, 20, 200))
            for thread in batch:
                if thread.running:
                    self.step(thread)
            steps += len(batch)
            if steps > max_steps:
                stuck = ", ".join(f"thread {thread.number} at {thread.pc:#06x}" for thread in running)
                raise ModelError(f"no halt after {max_steps} instructions ({stuck})")

    def summary(self):
        lines = []
        for thread in self.threads:
            if thread.started:
                lines.append(f"thread {thread.number}: {thread.instructions} instructions, "
                             f"halted by {thread.halt_reason} at {thread.halt_pc:#06x}")
        lines.append(f"matrix operations {self.stats['matrix']}, mdot {self.stats['mdot']}, "
                     f"mld {self.stats['mld']}, mst {self.stats['mst']}")
        return lines


def run_program(program, row_mask_revision=False, order="round-robin", seed=0, trace=None):
    model = AidaModel(program, row_mask_revision=row_mask_revision, trace=trace)
    model.run(order=order, seed=seed)
    return model


def main():
    parser = argparse.ArgumentParser(description="Run an Aida-MVU program on the architectural model.")
    parser.add_argument("source")
    parser.add_argument("--rowmask", action="store_true", help="model the row-mask revision")
    parser.add_argument("--trace", action="store_true", help="print every instruction")
    parser.add_argument("--random", type=int, metavar="SEED", help="interleave threads in random bursts")
    parser.add_argument("--dump", action="store_true", help="print matrix registers and accumulators")
    arguments = parser.parse_args()
    try:
        program = asm.assemble_file(arguments.source)
        order = "round-robin" if arguments.random is None else "random"
        model = run_program(program, arguments.rowmask, order, arguments.random or 0,
                            sys.stdout if arguments.trace else None)
    except (asm.AsmError, ModelError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for line in model.summary():
        print(line)
    if arguments.dump:
        for thread in model.threads:
            if not thread.started:
                continue
            print(f"thread {thread.number} acc " + " ".join(f"{v:08x}" for v in model.acc[thread.number]))
            for register in range(MREGS):
                for row in range(ROWS):
                    data = model.mreg[thread.number][register][row]
                    if any(data):
                        print(f"thread {thread.number} m{register}[{row}] {data[::-1].hex()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
