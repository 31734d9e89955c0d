// mlsd testbench definitions
`timescale 1ns/1ps

package mlsd_tb_pkg;

  // Vector file records
  localparam logic [3:0] RECORD_ESTIMATE = 4'd1;
  localparam logic [3:0] RECORD_SAMPLE = 4'd2;
  localparam logic [3:0] RECORD_DECISION = 4'd3;
  localparam logic [3:0] RECORD_END = 4'd15;
  localparam int CASE_WORDS = 32768;

  // Data slots held ahead of decoding when the packet buffer is full
  localparam int BUFFER_SLOTS = 1024;

  // Cycles of one table build, and between tables in back-to-back traffic
  localparam int BUILD_CYCLES = 13338;
  localparam int TABLE_CYCLES = 13344;

  // Ring operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ_RESPONSE = 3'd4;
  localparam logic [2:0] OP_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] OP_BUSY = 3'd6;
  localparam logic [2:0] OP_ERROR = 3'd7;

  // Registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ESTIMATE_ERROR_COUNT = 8'h04;
  localparam logic [7:0] ADDR_PACKET_COUNT = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4D4C5344;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;

  // STATUS bits
  localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
  localparam logic [31:0] STATUS_ESTIMATE_ERROR = 32'h2;
  localparam logic [31:0] STATUS_DRAINED = 32'h4;
  localparam logic [31:0] STATUS_FRAMING = 32'h8;

  // How a packet's decisions are judged
  typedef enum logic [1:0] {
    EXPECT_EXACT,
    EXPECT_CLOSED
  } expect_mode_t;

  typedef struct packed {
    int packet;
    expect_mode_t mode;
    int kept;
  } expect_entry_t;

  // Estimate port work, a whole or a partial estimate
  typedef struct packed {
    int index;
    int beats;
    bit start_now;
  } estimate_job_t;

  // Outcome of a request for this node, seen in its own slot
  typedef enum logic [1:0] {
    SLOT_STARTED,
    SLOT_BUSY,
    SLOT_ERROR
  } slot_outcome_t;

  typedef struct packed {
    slot_outcome_t outcome;
    logic [47:0] word;
  } slot_result_t;

  function automatic logic [47:0] ring_word(logic [2:0] op, logic [4:0] hop, logic [7:0] addr,
                                            logic [31:0] data);
    return {op, hop, addr, data};
  endfunction

  function automatic logic [2:0] word_op(logic [47:0] word);
    return word[47:45];
  endfunction

  function automatic logic [4:0] word_hop(logic [47:0] word);
    return word[44:40];
  endfunction

  function automatic logic [7:0] word_addr(logic [47:0] word);
    return word[39:32];
  endfunction

  function automatic logic [31:0] word_data(logic [47:0] word);
    return word[31:0];
  endfunction

  function automatic bit is_response(logic [47:0] word);
    return word[47];
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      3'd0: return "read";
      3'd1: return "write";
      3'd2: return "op2";
      3'd3: return "op3";
      3'd4: return "read-response";
      3'd5: return "write-response";
      3'd6: return "busy";
      default: return "error";
    endcase
  endfunction

endpackage
