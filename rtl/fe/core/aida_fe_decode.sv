// Instruction decoder

module aida_fe_decode (
  input  logic [31:0] instruction,
  output logic [31:0] immediate,
  output logic        writes_rd,
  output logic        use_immediate,
  output logic [3:0]  alu_operation,
  output logic        is_lui,
  output logic        is_auipc,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_branch,
  output logic        is_load,
  output logic        is_store,
  output logic        is_mul,
  output logic        is_div,
  output logic        is_csr,
  output logic        is_fence,
  output logic        is_halt,
  output logic        is_matrix,
  output logic        matrix_lane,
  output logic        matrix_load,
  output logic        matrix_clear,
  output logic        matrix_move,
  output logic        matrix_shift,
  output logic [3:0]  matrix_code,
  output logic        matrix_size,
  output logic [2:0]  matrix_vrow
);

  import aida_pkg::*;

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;
  localparam logic [6:0] OPCODE_CUSTOM0 = 7'b0001011;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [4:0] rd;
  logic [4:0] rs1;
  logic [4:0] rs2;
  logic       rd_matrix;
  logic       rs1_matrix;
  logic       rs2_matrix;
  logic       legal;
  logic       legal_matrix;
  logic [2:0] element_op;
  logic       is_alu;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign rd = instruction[11:7];
  assign rs1 = instruction[19:15];
  assign rs2 = instruction[24:20];
  assign element_op = funct7[3:1];

  // Matrix register fields must fit in three bits
  assign rd_matrix = rd[4:3] == 2'b00;
  assign rs1_matrix = rs1[4:3] == 2'b00;
  assign rs2_matrix = rs2[4:3] == 2'b00;

  // Immediates by format
  always_comb begin
    case (opcode)
      OPCODE_LUI, OPCODE_AUIPC: immediate = {instruction[31:12], 12'd0};
      OPCODE_JAL: immediate = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};
      OPCODE_BRANCH: immediate = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
      OPCODE_STORE: immediate = {{21{instruction[31]}}, instruction[30:25], instruction[11:7]};
      OPCODE_SYSTEM: immediate = {27'd0, rs1};
      default: immediate = {{21{instruction[31]}}, instruction[30:20]};
    endcase
  end

  // Classify RV32IM and Zicsr
  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jal = opcode == OPCODE_JAL;
  assign is_jalr = opcode == OPCODE_JALR && funct3 == 3'b000;
  assign is_branch = opcode == OPCODE_BRANCH && funct3[2:1] != 2'b01;
  assign is_load = opcode == OPCODE_LOAD && (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010 || funct3 == 3'b100 || funct3 == 3'b101);
  assign is_store = opcode == OPCODE_STORE && (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010);
  assign is_mul = opcode == OPCODE_OP && funct7 == 7'b0000001 && !funct3[2];
  assign is_div = opcode == OPCODE_OP && funct7 == 7'b0000001 && funct3[2];
  assign is_csr = opcode == OPCODE_SYSTEM && funct3[1:0] != 2'b00;
  assign is_fence = opcode == OPCODE_MISC_MEM && funct3 == 3'b000;

  // Shifts by immediate keep funct7 clear except for SRAI
  always_comb begin
    is_alu = 1'b0;
    if (opcode == OPCODE_OP_IMM) begin
      if (funct3 == 3'b001) begin
        is_alu = funct7 == 7'b0000000;
      end else if (funct3 == 3'b101) begin
        is_alu = funct7 == 7'b0000000 || funct7 == 7'b0100000;
      end else begin
        is_alu = 1'b1;
      end
    end else if (opcode == OPCODE_OP) begin
      if (funct7 == 7'b0000000) begin
        is_alu = 1'b1;
      end else if (funct7 == 7'b0100000) begin
        is_alu = funct3 == 3'b000 || funct3 == 3'b101;
      end
    end
  end

  assign use_immediate = opcode == OPCODE_OP_IMM;
  assign alu_operation = {instruction[30] & (opcode == OPCODE_OP || funct3 == 3'b101), funct3};

  // Classify custom-0
  always_comb begin
    legal_matrix = 1'b0;
    matrix_lane = 1'b0;
    matrix_load = 1'b0;
    matrix_clear = 1'b0;
    matrix_move = 1'b0;
    matrix_shift = 1'b0;
    matrix_code = LOP_ADD;
    matrix_size = funct7[0];
    matrix_vrow = funct7[3:1];
    case (funct3)
      3'b000: begin
        legal_matrix = funct7 == 7'd0 && rd_matrix;
        matrix_load = 1'b1;
      end
      3'b001: begin
        legal_matrix = funct7 == 7'd0 && rd_matrix;
        matrix_lane = 1'b1;
        matrix_code = LOP_STORE;
      end
      3'b010: begin
        legal_matrix = funct7[6:4] == 3'd0 && rd_matrix && rs1_matrix && rs2_matrix;
        matrix_lane = 1'b1;
        matrix_code = 4'(element_op);
      end
      3'b011: begin
        legal_matrix = funct7[6:4] == 3'd0 && element_op <= 3'd2 && rd_matrix && rs1_matrix;
        matrix_lane = 1'b1;
        matrix_shift = 1'b1;
        matrix_code = LOP_SLL + 4'(element_op);
      end
      3'b100: begin
        legal_matrix = funct7[6:4] == 3'd0 && rs1_matrix && rs2_matrix;
        matrix_lane = 1'b1;
        matrix_code = LOP_DOT;
      end
      3'b101: begin
        legal_matrix = funct7 == 7'd0 || (funct7 == 7'b0000010 && rd_matrix);
        matrix_clear = funct7 == 7'd0;
        matrix_move = funct7 != 7'd0;
        matrix_vrow = rs2[2:0];
      end
      default: legal_matrix = 1'b0;
    endcase
  end

  assign is_matrix = opcode == OPCODE_CUSTOM0 && legal_matrix;

  // Everything else halts the thread, as do ECALL and EBREAK
  assign legal = is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store || is_alu || is_mul || is_div || is_csr || is_fence || is_matrix;
  assign is_halt = !legal;

  assign writes_rd = is_lui || is_auipc || is_jal || is_jalr || is_load || is_alu || is_mul || is_div || is_csr;

endmodule
