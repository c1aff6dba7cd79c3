package frb_ref_registers;

  timeunit 1ns;
  timeprecision 1ps;

  import frb_pkg::*;
  import frb_ref_model::*;

  // The fabric sees a core reset through synchronisers. We allow it this long, from either edge of the reset.
  localparam real SEEN_MARGIN_NS = 15.0;

  typedef enum logic [1:0] {
    FLAG_CLEAR,
    FLAG_SET,
    FLAG_EITHER
  } flag_t;

  // FABRIC REGISTERS
  logic control = '0;
  logic [31:0] release_mask = '0;
  flag_t flag = FLAG_CLEAR;
  real flag_set_at_ns = 0.0;            // the flag is certainly set from then on, 0 when nothing is pending
  bit high_known = '0;
  logic [31:0] high_value = '0;

  // CORE REGISTERS
  logic [19:0] inject_fields = '0;
  bit inject_fields_known = '0;
  bit inject_armed_known = '0;
  logic [7:0] read_pointer = '0;
  bit read_pointer_known = '0;
  logic [7:0] read_pointer_other = '0; // the other candidate while unknown
  logic [7:0] write_pointer_last = '0;

  // FABRIC RESET WINDOWS
  real fabric_reset_start_ns [$];
  real fabric_reset_end_ns [$];
  bit in_fabric_reset = '0;

  function automatic void start();
    control = 1'b0;
    release_mask = '0;
    flag = FLAG_CLEAR;
    flag_set_at_ns = 0.0;
    high_known = 1'b1;
    high_value = '0;
    inject_fields = '0;
    inject_fields_known = 1'b1;
    inject_armed_known = 1'b1;
    read_pointer = '0;
    read_pointer_known = 1'b1;
    write_pointer_last = '0;
  endfunction

  // RESET EVENTS
  function automatic bit core_reset_visible(real time_ns);
    if (frb_ref_model::in_core_reset) begin
      return 1'b1;
    end
    if (frb_ref_model::reset_end_ns.size() > 0 && time_ns < frb_ref_model::reset_end_ns[$] + SEEN_MARGIN_NS) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void core_reset_begin(real now);
    if (flag != FLAG_SET) begin
      flag = FLAG_EITHER;
    end
    flag_set_at_ns = now + SEEN_MARGIN_NS;
    inject_fields = '0;
    inject_fields_known = 1'b1;
    inject_armed_known = 1'b1;
    read_pointer = '0;
    read_pointer_known = 1'b1;
    write_pointer_last = '0;
  endfunction

  // CORE_RESET_SEEN is left alone, so a core reset before or during a fabric reset still reads 1 after it.
  function automatic void fabric_reset_begin(real now);
    in_fabric_reset = 1'b1;
    fabric_reset_start_ns.push_back(now);
    control = 1'b0;
    release_mask = '0;
    high_known = 1'b1;
    high_value = '0;
  endfunction

  function automatic void fabric_reset_end(real now);
    in_fabric_reset = 1'b0;
    fabric_reset_end_ns.push_back(now);
  endfunction

  // Called once a fabric cycle.
  function automatic void tick(real now);
    if (flag_set_at_ns != 0.0 && now >= flag_set_at_ns) begin
      flag = FLAG_SET;
      flag_set_at_ns = 0.0;
    end
  endfunction

  // RESPONSE RULES
  function automatic bit core_side(logic [7:0] offset);
    case (offset)
      REG_STATUS, REG_RING_POINTERS, REG_RING_DATA_LO, REG_RELEASE_SLOT, REG_RELEASE_WAVE, REG_INJECT, REG_ECC_COUNTS:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Writes that CORE_RESET_SEEN refuses.
  function automatic bit is_guarded(logic [7:0] offset, bit write);
    return write && (offset == REG_RELEASE_SLOT || offset == REG_RELEASE_WAVE || offset == REG_RING_POINTERS);
  endfunction

  // A core access may meet a core reset when the reset starts before it ends and the fabric copy is still up when it starts.
  function automatic bit meets_core_reset(real accept_ns, real done_ns);
    for (int index = 0; index < frb_ref_model::reset_start_ns.size(); index++) begin
      if (frb_ref_model::reset_start_ns[index] < done_ns &&
          (index >= frb_ref_model::reset_end_ns.size() ||
           accept_ns < frb_ref_model::reset_end_ns[index] + SEEN_MARGIN_NS)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // It must meet it when it started before the reset ended and was still waiting once the fabric had surely seen it.
  function automatic bit must_meet_core_reset(real accept_ns, real done_ns);
    for (int index = 0; index < frb_ref_model::reset_start_ns.size(); index++) begin
      if (done_ns > frb_ref_model::reset_start_ns[index] + SEEN_MARGIN_NS &&
          (index >= frb_ref_model::reset_end_ns.size() || accept_ns < frb_ref_model::reset_end_ns[index])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Checks the response kind; returns 1 when the access took effect as far as the model can tell.
  function automatic bit check_response(logic [7:0] offset, bit write, bit error, real accept_ns, real done_ns);
    bit allowed;
    bit required;
    allowed = 1'b0;
    required = 1'b0;
    if (core_side(offset)) begin
      allowed = meets_core_reset(accept_ns, done_ns);
      required = must_meet_core_reset(accept_ns, done_ns);
      if (is_guarded(offset, write)) begin
        if (flag == FLAG_SET) begin
          required = 1'b1;
        end
        if (flag != FLAG_CLEAR) begin
          allowed = 1'b1;
        end
      end
    end
    if (error && !allowed) begin
      frb_ref_model::fail($sformatf("ERROR response to a %s of offset 0x%02h accepted at %0t, with no core reset or CORE_RESET_SEEN to explain it",
                                    write ? "write" : "read", offset, accept_ns));
    end
    if (!error && required) begin
      frb_ref_model::fail($sformatf("OKAY response to a %s of offset 0x%02h accepted at %0t, which must end in ERROR (flag %s, core reset)",
                                    write ? "write" : "read", offset, accept_ns, flag.name()));
    end
    return !error;
  endfunction

  // READS
  function automatic void expect_value(logic [7:0] offset, logic [31:0] data, logic [31:0] expected);
    if (data !== expected) begin
      frb_ref_model::fail($sformatf("read of offset 0x%02h returned %h, expected %h", offset, data, expected));
    end
  endfunction

  function automatic void check_read(logic [7:0] offset, logic [31:0] data, bit error, real accept_ns, real done_ns);
    int parity;
    int accept_cycle;
    int done_cycle;
    int low;
    int high;
    int bad_low;
    int bad_high;
    logic [7:0] pending;
    bit stale;
    if (!check_response(offset, 1'b0, error, accept_ns, done_ns)) begin
      return;
    end
    if ($isunknown(data)) begin
      frb_ref_model::fail($sformatf("read of offset 0x%02h returned unknown bits %h", offset, data));
      return;
    end
    parity = frb_ref_model::epoch_at(accept_ns) % 2;

    // a core access that met a core reset may have read the state from before it
    stale = core_side(offset) && meets_core_reset(accept_ns, done_ns);
    accept_cycle = frb_ref_model::cycle_of(accept_ns);
    done_cycle = frb_ref_model::cycle_of(done_ns);
    case (offset)
      REG_ID: expect_value(offset, data, ID_VALUE);
      REG_CONTROL: expect_value(offset, data, {31'd0, control});
      REG_RELEASE_MASK: expect_value(offset, data, release_mask);
      REG_RELEASE_SLOT, REG_RELEASE_WAVE: expect_value(offset, data, '0);
      REG_FLAGS: begin
        if (data[31:1] != 0) begin
          frb_ref_model::fail($sformatf("FLAGS read %h has bits above bit 0", data));
        end
        if (flag == FLAG_SET && data[0] != 1'b1) begin
          frb_ref_model::fail("FLAGS.CORE_RESET_SEEN reads 0 after a core reset that the fabric side must have seen");
        end
        if (flag == FLAG_CLEAR && data[0] != 1'b0) begin
          frb_ref_model::fail("FLAGS.CORE_RESET_SEEN reads 1 with no core reset since it was cleared");
        end
        if (flag == FLAG_EITHER && flag_set_at_ns == 0.0 && !core_reset_visible(done_ns)) begin
          flag = data[0] ? FLAG_SET : FLAG_CLEAR;
        end
      end
      REG_RING_DATA_HI: begin
        if (high_known) begin
          expect_value(offset, data, high_value);
        end
        high_known = 1'b1;
        high_value = data;
      end
      REG_RING_DATA_LO: begin
        high_known = 1'b0;
      end
      REG_STATUS: begin
        frb_ref_model::entry_bounds(parity, accept_ns, accept_cycle, done_cycle + 1, low, high);
        if (data[31:17] != 0) begin
          frb_ref_model::fail($sformatf("STATUS read %h has bits above bit 16", data));
        end
        if (data[7:0] > RING_DEPTH) begin
          frb_ref_model::fail($sformatf("STATUS read %h counts more pending reports than the ring holds", data));
        end
        if (data[16:8] < low || data[16:8] > high) begin
          frb_ref_model::fail($sformatf("STATUS read %h: %0d free log entries, expected %0d to %0d", data, data[16:8], low,
                                        high));
        end
      end
      REG_RING_POINTERS: begin
        if (data[31:16] != 0) begin
          frb_ref_model::fail($sformatf("RING_POINTERS read %h has bits above bit 15", data));
        end
        if (stale) begin
          return;
        end
        if (read_pointer_known && data[7:0] != read_pointer) begin
          frb_ref_model::fail($sformatf("RING_POINTERS read pointer %h, expected %h", data[7:0], read_pointer));
        end
        if (!read_pointer_known) begin
          if (data[7:0] != read_pointer && data[7:0] != read_pointer_other) begin
            frb_ref_model::fail($sformatf("RING_POINTERS read pointer %h, expected %h or %h", data[7:0], read_pointer,
                                          read_pointer_other));
          end
          read_pointer = data[7:0];
          read_pointer_known = 1'b1;
        end
        pending = data[15:8] - data[7:0];
        if (pending > RING_DEPTH) begin
          frb_ref_model::fail($sformatf("RING_POINTERS %h: write pointer is %0d places ahead of the read pointer", data,
                                        pending));
        end
        if (8'(data[15:8] - write_pointer_last) > RING_DEPTH) begin
          frb_ref_model::fail($sformatf("RING_POINTERS %h: write pointer went back from %h", data, write_pointer_last));
        end
        write_pointer_last = data[15:8];
      end
      REG_INJECT: begin
        if (stale) begin
          return;
        end
        if (data[31:21] != 0 || (inject_fields_known && data[19:0] != inject_fields)) begin
          frb_ref_model::fail($sformatf("INJECT read %h, expected fields %h", data, inject_fields));
        end
        if (inject_armed_known && data[20] != frb_ref_model::inject_armed) begin
          frb_ref_model::fail($sformatf("INJECT read %h: armed bit should be %0d", data, frb_ref_model::inject_armed));
        end
        if (!inject_armed_known) begin
          if (data[20]) begin
            frb_ref_model::arm_injection(data[4:0], data[19]);
          end else begin
            frb_ref_model::inject_armed = 1'b0;
          end
        end
        inject_fields = data[19:0];
        inject_fields_known = 1'b1;
        inject_armed_known = 1'b1;
      end
      REG_ECC_COUNTS: begin
        frb_ref_model::ecc_bounds(parity, accept_cycle, done_cycle + 1, low, high, bad_low, bad_high);
        if (data[15:0] < low || data[15:0] > high) begin
          frb_ref_model::fail($sformatf("ECC_COUNTS %h: %0d corrected lanes, expected %0d to %0d", data, data[15:0], low,
                                        high));
        end
        if (data[31:16] < bad_low || data[31:16] > bad_high) begin
          frb_ref_model::fail($sformatf("ECC_COUNTS %h: %0d uncorrectable lanes, expected %0d to %0d", data, data[31:16],
                                        bad_low, bad_high));
        end
      end
      default: expect_value(offset, data, '0);
    endcase
  endfunction

  // WRITES
  function automatic void note_write(logic [7:0] offset, logic [31:0] data, bit error, real accept_ns, real done_ns);
    bit effective;
    effective = check_response(offset, 1'b1, error, accept_ns, done_ns);
    if (!effective) begin
      return;
    end
    case (offset)
      REG_CONTROL: control = data[0];
      REG_RELEASE_MASK: release_mask = data;
      REG_FLAGS: begin
        if (data[0]) begin
          if (core_reset_visible(done_ns) || flag_set_at_ns != 0.0) begin
            flag = FLAG_EITHER;
          end else begin
            flag = FLAG_CLEAR;
          end
        end
      end
      REG_RING_POINTERS: begin
        if (8'(data[7:0] - read_pointer) <= 8'(write_pointer_last - read_pointer)) begin
          read_pointer = data[7:0];
        end
      end
      REG_INJECT: begin
        inject_fields = data[19:0];
        inject_fields_known = 1'b1;
        if (data[20]) begin
          frb_ref_model::arm_injection(data[4:0], data[19]);
        end
      end
      default: ;
    endcase
  endfunction

  // A write cut off by a fabric reset in its first data cycle has no effect. One cut later may or may not have been
  // carried out.
  function automatic void note_write_lost(logic [7:0] offset, logic [31:0] data, bit dropped);
    if (dropped) begin
      return;
    end
    case (offset)
      REG_RING_POINTERS: begin
        read_pointer_other = data[7:0];
        read_pointer_known = 1'b0;
      end
      REG_INJECT: begin
        inject_fields_known = 1'b0;
        inject_armed_known = 1'b0;
      end
      default: ;
    endcase
  endfunction

endpackage
