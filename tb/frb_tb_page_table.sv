package frb_tb_page_table;

  timeunit 1ns;
  timeprecision 1ps;

  import frb_pkg::*;

  // OPCODE CLASSES
  // The block never decodes the opcode, so the testbench fixes its own classes in bits 5:4.
  localparam logic [1:0] CLASS_LOAD = 2'd0;
  localparam logic [1:0] CLASS_STORE = 2'd1;
  localparam logic [1:0] CLASS_ATOMIC = 2'd2;
  localparam logic [1:0] CLASS_PREFETCH = 2'd3;

  typedef struct packed {
    logic present;
    logic readable;
    logic writable;
    logic grant_write;      // write access given when the page is mapped
    logic [3:0] other_kind; // fault of the micro-TLB's other kinds, 0 when none
  } page_t;

  page_t table_q [logic [PAGE_BITS-1:0]];
  int unsigned resolve_count;

  function automatic logic [1:0] op_class(logic [7:0] opcode);
    return opcode[5:4];
  endfunction

  // TABLE ACCESS
  function automatic page_t lookup(logic [PAGE_BITS-1:0] page);
    page_t entry;
    entry = '0;
    entry.grant_write = 1'b1;
    if (table_q.exists(page)) begin
      entry = table_q[page];
    end
    return entry;
  endfunction

  function automatic void map_page(logic [PAGE_BITS-1:0] page, logic readable, logic writable);
    page_t entry;
    entry = lookup(page);
    entry.present = 1'b1;
    entry.readable = readable;
    entry.writable = writable;
    entry.other_kind = KIND_NONE;
    table_q[page] = entry;
  endfunction

  function automatic void unmap_page(logic [PAGE_BITS-1:0] page, logic grant_write);
    page_t entry;
    entry = '0;
    entry.grant_write = grant_write;
    table_q[page] = entry;
  endfunction

  function automatic void set_other_kind(logic [PAGE_BITS-1:0] page, logic [3:0] kind);
    page_t entry;
    entry = lookup(page);
    entry.other_kind = kind;
    table_q[page] = entry;
  endfunction

  // TRANSLATION
  function automatic logic [3:0] lane_kind(logic [PAGE_BITS-1:0] page, logic [1:0] access);
    page_t entry;
    entry = lookup(page);
    if (entry.other_kind != KIND_NONE) begin
      return entry.other_kind;
    end
    if (!entry.present) begin
      return KIND_NOT_PRESENT;
    end
    if (access != CLASS_STORE && !entry.readable) begin
      return KIND_READ;
    end
    if ((access == CLASS_STORE || access == CLASS_ATOMIC) && !entry.writable) begin
      return KIND_WRITE;
    end
    return KIND_NONE;
  endfunction

  // The kind of the lowest failing lane is given to the whole request, and every failing lane is in the mask.
  function automatic void translate(input logic [HEADER_BITS-1:0] header, input logic [LANES*LANE_BITS-1:0] lanes,
                                    output logic [3:0] kind, output logic [31:0] fault_mask);
    logic [31:0] lane_mask;
    logic [3:0] this_kind;
    logic [47:0] address;
    kind = KIND_NONE;
    fault_mask = '0;
    lane_mask = header[HDR_MASK_LSB +: 32];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mask[lane]) begin
        address = lanes[lane*LANE_BITS + VA_LSB +: VA_BITS];
        this_kind = lane_kind(address[47:12], op_class(header[HDR_OPCODE_LSB +: 8]));
        if (this_kind != KIND_NONE) begin
          fault_mask[lane] = 1'b1;
          if (kind == KIND_NONE) begin
            kind = this_kind;
          end
        end
      end
    end
  endfunction

  // HANDLER SIDE
  function automatic void resolve(logic [PAGE_BITS-1:0] page, logic [3:0] kind);
    page_t entry;
    entry = lookup(page);
    resolve_count++;
    case (kind)
      // A late not-present report must not take back a write permission given since the page was mapped.
      KIND_NOT_PRESENT: begin
        if (!entry.present) begin
          entry.present = 1'b1;
          entry.readable = 1'b1;
          entry.writable = entry.grant_write;
        end
      end
      KIND_READ: entry.readable = 1'b1;
      KIND_WRITE: entry.writable = 1'b1;
      default: begin
        if (entry.other_kind == kind) begin
          entry.other_kind = KIND_NONE;
        end
      end
    endcase
    table_q[page] = entry;
  endfunction

  function automatic bit resolved(logic [PAGE_BITS-1:0] page, logic [3:0] kind);
    page_t entry;
    entry = lookup(page);
    case (kind)
      KIND_NOT_PRESENT: return entry.present;
      KIND_READ: return entry.readable;
      KIND_WRITE: return entry.writable;
      default: return entry.other_kind != kind;
    endcase
  endfunction

endpackage
