`timescale 1ns/1ps

package l2s_tb_pkg;

  // mask_kind: 0 all bytes, 1 none, 2 random
  typedef struct packed {
    logic [1:0] opcode;
    logic [34:0] line;
    logic [7:0] tag;
    logic [7:0] gap;
    logic [1:0] mask_kind;
  } request_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] opcode;
    logic [34:0] line;
    logic [1:0] status;
    logic [255:0] data;
    logic [31:0] cycle;
    logic [31:0] serial;
  } expect_t;

  typedef struct packed {
    logic [5:0] id;
    logic [34:0] line;
    logic [255:0] data;
    logic [31:0] due;
    logic stray;
  } fill_t;

  typedef struct packed {
    logic write;
    logic [4:0] node;
    logic [7:0] addr;
    logic [31:0] data;
  } ring_command_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [4:0] node;
    logic [7:0] addr;
    logic [31:0] data;
  } ring_beat_t;

  typedef struct packed {
    logic [34:0] line;
    logic [255:0] data;
    logic [5:0] id;
  } writeback_t;

  // bit 1 is a clear command and reads as 0
  localparam logic [31:0] CONTROL_READABLE = 32'h0000_ff05;
  localparam logic [31:0] CONTROL_CLEAR = 32'h0000_0002;

  localparam int CHIP_SLICES = 24;

  // ring checker modes for the beat sampled at an edge
  localparam logic [1:0] RING_DROP = 2'd1;
  localparam logic [1:0] RING_EITHER = 2'd2;
  localparam logic [1:0] RING_PASS = 2'd3;

  // memory contents before any write-back, distinct in every word
  function automatic logic [255:0] initial_line(logic [34:0] line);
    logic [255:0] value;
    logic [31:0] mix;
    mix = line[31:0] ^ {line[34:32], 29'h0};
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = mix * 32'h9e37_79b1 + word * 32'h7f4a_7c15 + 32'h1357_9bdf;
    return value;
  endfunction

  function automatic logic [255:0] merge_line(logic [255:0] old_line, logic [255:0] data, logic [31:0] mask);
    logic [255:0] value;
    value = old_line;
    for (int i = 0; i < 32; i++)
      if (mask[i])
        value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  // chip line to slice-local line, for groups of lines_per_group lines a slice
  function automatic logic [34:0] slice_local_line(logic [34:0] chip_line, int lines_per_group);
    return 35'(lines_per_group) * (chip_line / 35'(CHIP_SLICES * lines_per_group)) + chip_line % 35'(lines_per_group);
  endfunction

  function automatic int slice_of_line(logic [34:0] chip_line, int lines_per_group);
    return int'((chip_line / 35'(lines_per_group)) % 35'(CHIP_SLICES));
  endfunction

  function automatic logic [39:0] line_address(int bank, int set, int tag, logic [4:0] offset);
    return {tag[26:0], set[5:0], bank[1:0], offset};
  endfunction

endpackage
