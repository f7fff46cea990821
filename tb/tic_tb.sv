`timescale 1ns/1ps

module tic_tb;

  import tic_tb_model::*;

  localparam int RING = 16384;
  localparam real REG_PERIOD = 40.0;
  localparam real WINDOW = 1.3;
  localparam int LATENCY_LIMIT = 24;

  // top registers
  localparam int ID = 'h000;
  localparam int CONTROL = 'h001;
  localparam int STATUS = 'h002;
  localparam int CAL_CAUSE = 'h003;
  localparam int TONE = 'h004;
  localparam int MAG_MIN = 'h005;
  localparam int COMMIT = 'h006;
  localparam int SLIP_COUNT = 'h007;

  // quad registers, offsets within a lane or a quad
  localparam int OFFSET = 0;
  localparam int GAIN = 1;
  localparam int SKEW = 2;
  localparam int OFFSET_ACTIVE = 3;
  localparam int GAIN_ACTIVE = 4;
  localparam int SKEW_ACTIVE = 5;
  localparam int PARITY_ERRORS = 6;
  localparam int OVER_RANGE = 7;
  localparam int BUFFER_STATUS = 'h20;
  localparam int FRAME_ERRORS = 'h21;

  // STATUS bits
  localparam int ALIGNED = 'h01;
  localparam int CAL_BUSY = 'h02;
  localparam int CAL_DONE = 'h04;
  localparam int CAL_FAIL = 'h08;
  localparam int HOST_DROPPED = 'h10;

  // BUFFER_STATUS bits
  localparam int READY = 'h1;
  localparam int RELEASED = 'h2;
  localparam int FRAME_ERROR = 'h4;
  localparam int SLIPPED = 'h8;

  // sources of converter data
  localparam int STREAM = 0;
  localparam int TONE_SOURCE = 1;
  localparam int NO_TONE = 2;
  localparam int WEAK_TONE = 3;
  localparam int FLAGGED = 4;

  // frame marker faults
  localparam int MARKER_GOOD = 0;
  localparam int MARKER_EARLY = 1;
  localparam int MARKER_LATE = 2;
  localparam int MARKER_MISSING = 3;
  localparam int MARKER_EXTRA = 4;

  // forwarded clock edge held at clk_core's edge
  localparam int EDGE_FREE = 0;
  localparam int EDGE_RISE = 1;
  localparam int EDGE_FALL = 2;

  // reset pins
  localparam int CORE = 0;
  localparam int ADC = 1;
  localparam int REG = 2;

  string test_name;
  real period;
  int errors;
  int word_errors;
  int words_checked;

  // ports of the design
  logic clk_core;
  logic clk_reg;
  logic [3:0] fwd_clk;
  logic [3:0] adc_frame;
  logic [27:0] adc_data [4];
  logic [207:0] dsp_data;
  logic dsp_valid;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_reg_n;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tic_top dut (
    .fwd_clk0   (fwd_clk[0]),
    .fwd_clk1   (fwd_clk[1]),
    .fwd_clk2   (fwd_clk[2]),
    .fwd_clk3   (fwd_clk[3]),
    .adc0_frame (adc_frame[0]),
    .adc1_frame (adc_frame[1]),
    .adc2_frame (adc_frame[2]),
    .adc3_frame (adc_frame[3]),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .clk_core   (clk_core),
    .dsp_data   (dsp_data),
    .dsp_valid  (dsp_valid),
    .clk_reg    (clk_reg),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rst_core_n (rst_core_n),
    .rst_adc_n  (rst_adc_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // vector files
  slot_t stream_table [1024];
  slot_t tone_table [512];
  slot_t notone_table [512];
  slot_t expected_default [1024];
  slot_t expected_coefficients [1024];
  slot_t expected_limits [1024];
  slot_t boundary [2048];
  slot_t boundary_limits [2048];
  logic [47:0] coefficient_lines [16];
  logic [47:0] limit_lines [16];
  coef_set_t tone_rows [16];

  // coefficient sets: 0 reset values, 1 coefficients.hex, 2 coefficients_limits.hex, then sets made in the run
  coef_set_t sets [$];
  int active_id;
  coef_set_t shadow;

  // converter data by slot number
  int source_start [$];
  int source_kind [$];

  // forwarded clocks, times in ns
  bit fwd_enable = 1'b0;
  bit fwd_garbage;
  real fwd_start;
  real fwd_offset [4];
  real fwd_target [4];
  real fwd_step [4];
  real fwd_duty [4];
  int marker_fault [4];
  int marker_slot [4];
  int frame_shift;
  int frame_shift_before;
  int frame_shift_slot;
  bit fwd_hold [4];
  bit fwd_hold_high [4];
  real fwd_jitter [4];
  int fwd_core_edge [4];
  int resume_slot [4];
  int converter_slot [4];
  int slot_latest [4];
  real rise_time [4][RING];
  int rise_slot [4][RING];
  real rise_offset [4][RING];

  // core clock and output monitor
  bit clocks_on = 1'b0;
  real core_start;
  real last_core_rise;
  real last_reg_rise;
  bit judging = 1'b0;
  bit valid_before;
  int slot_before;
  longint core_cycles;
  int valid_rises;
  int valid_falls;
  int run_first_slot;
  real run_offset [4];
  bit expect_steady;
  bit judge_words;
  bit forbid_valid;
  string forbid_reason;
  bit drift_guard;
  real latency_max;
  real latency_quad_min [4];
  real latency_quad_max [4];
  real put_time [RING];
  int put_slot [RING];
  longint valid_count;

  // words held back while a commit is in flight
  typedef struct {
    int slot;
    word_t word;
    real put;
  } held_word_t;
  bit holding;
  held_word_t held [$];
  int switch_slots [$];

  // register port
  real request_time;
  real acknowledge_time;
  bit host_abort;
  bit host_preset;
  bit reg_req_before;
  bit reg_ack_before;
  logic [15:0] reg_rdata_before;
  bit reg_reset_seen;
  real reset_assert_time [3];
  real reset_release_time [3];

  // The bench's tasks live in a class so that Verilator calls them rather than inlining them.
  // Inlined into the test sequences, the register tasks alone make a process of a million
  // lines that takes minutes to compile.
  class bench;

    static function automatic void fail(string message);
      errors++;
      if (errors - word_errors <= 40)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // wrong words come in runs, so only the first few are printed
    static function automatic void fail_word(string message);
      word_errors++;
      if (word_errors <= 12)
        fail(message);
      else
        errors++;
    endfunction

    static task automatic wait_until(real moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    static function automatic real random_between(real low, real high);
      return low + (high - low) * real'($urandom_range(50, 950)) / 1000.0;
    endfunction

    // converter data

    static function automatic slot_t source_slot(int slot);
      int index;
      int kind;
      int start;
      index = source_start.size() - 1;
      while (index > 0 && source_start[index] > slot)
        index--;
      kind = source_kind[index];
      start = source_start[index];
      case (kind)
        TONE_SOURCE: return tone_table[((slot - start) % 512 + 512) % 512];
        NO_TONE: return notone_table[((slot - start) % 512 + 512) % 512];
        WEAK_TONE: return weak_sub_adc(tone_table[((slot - start) % 512 + 512) % 512], 9);
        FLAGGED: return flag_every_sub_adc(stream_table[((slot - start) % 1024 + 1024) % 1024]);
        default: return stream_table[((slot - start) % 1024 + 1024) % 1024];
      endcase
    endfunction

    // a source change takes effect at a slot that no quad has reached yet
    static function automatic int add_source(int kind, int align);
      int slot;
      slot = slot_latest[0];
      for (int q = 1; q < 4; q++)
        if (slot_latest[q] > slot) slot = slot_latest[q];
      slot = ((slot + 64) / align + 1) * align;
      source_start.push_back(slot);
      source_kind.push_back(kind);
      return slot;
    endfunction

    // the tone of one sub-ADC 24 dB down, with its parity made good again
    static function automatic slot_t weak_sub_adc(slot_t slot, int sub_adc);
      logic [11:0] sample;
      sample = 12'($signed(slot[16*sub_adc +: 12]) >>> 4);
      slot[16*sub_adc +: 16] = {3'b000, ^sample, sample};
      return slot;
    endfunction

    // every field with the over-range flag and a parity error
    static function automatic slot_t flag_every_sub_adc(slot_t slot);
      for (int sub_adc = 0; sub_adc < 16; sub_adc++) begin
        slot[16*sub_adc+13] = 1'b1;
        slot[16*sub_adc+12] = ^slot[16*sub_adc +: 12];
      end
      return slot;
    endfunction

    static function automatic bit same_stream_segment(int first, int last);
      int index;
      index = source_start.size() - 1;
      while (index > 0 && source_start[index] > first)
        index--;
      if (source_kind[index] != STREAM) return 1'b0;
      if (index + 1 < source_start.size() && source_start[index+1] <= last) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic int stream_index(int slot);
      int index;
      index = source_start.size() - 1;
      while (index > 0 && source_start[index] > slot)
        index--;
      return ((slot - source_start[index]) % 1024 + 1024) % 1024;
    endfunction

    static function automatic logic [27:0] rising_half(slot_t slot, int quad);
      logic [27:0] pins;
      for (int k = 0; k < 4; k++) begin
        logic [15:0] field;
        field = slot[16*(4*quad+k) +: 16];
        pins[7*k +: 7] = {field[13], field[11:6]};
      end
      return pins;
    endfunction

    static function automatic logic [27:0] falling_half(slot_t slot, int quad);
      logic [27:0] pins;
      for (int k = 0; k < 4; k++) begin
        logic [15:0] field;
        field = slot[16*(4*quad+k) +: 16];
        pins[7*k +: 7] = {field[12], field[5:0]};
      end
      return pins;
    endfunction

    static function automatic int frame_phase(int slot);
      return slot >= frame_shift_slot ? frame_shift : frame_shift_before;
    endfunction

    static function automatic int frame_place(int slot);
      return ((slot - frame_phase(slot)) % 32 + 32) % 32;
    endfunction

    static function automatic logic marker(int quad, int slot);
      case (marker_fault[quad])
        MARKER_EARLY: if (slot == marker_slot[quad] - 1) return 1'b1; else if (slot == marker_slot[quad]) return 1'b0;
        MARKER_LATE: if (slot == marker_slot[quad] + 1) return 1'b1; else if (slot == marker_slot[quad]) return 1'b0;
        MARKER_MISSING: if (slot == marker_slot[quad]) return 1'b0;
        MARKER_EXTRA: if (slot == marker_slot[quad]) return 1'b1;
        default: ;
      endcase
      return frame_place(slot) == 0;
    endfunction

    // expected output

    static function automatic word_t expected_word(int slot, int id_before, int id_own, int id_after);
      if (same_stream_segment(slot - 1, slot + 1)) begin
        int index;
        index = stream_index(slot);
        if (id_before == id_own && id_own == id_after) begin
          if (id_own == 0) return from_file(expected_default[index]);
          if (id_own == 1) return from_file(expected_coefficients[index]);
          if (id_own == 2) return from_file(expected_limits[index]);
        end
        if (id_before == 0 && id_own == 0 && id_after == 1) return from_file(boundary[2*((index+1)%1024)]);
        if (id_before == 0 && id_own == 1 && id_after == 1) return from_file(boundary[2*index+1]);
        if (id_before == 1 && id_own == 1 && id_after == 2) return from_file(boundary_limits[2*((index+1)%1024)]);
        if (id_before == 1 && id_own == 2 && id_after == 2) return from_file(boundary_limits[2*index+1]);
      end
      return correct(source_slot(slot - 1), source_slot(slot), source_slot(slot + 1),
                     sets[id_before], sets[id_own], sets[id_after]);
    endfunction

    static function automatic string nearby_match(int slot, word_t word);
      for (int other = slot - 40; other <= slot + 8; other++)
        if (other != slot && other > 0 && word == expected_word(other, active_id, active_id, active_id))
          return $sformatf(", matches slot %0d instead", other);
      return "";
    endfunction

    // output monitor, sampled mid-cycle; the first word of a run is found from the pins

    static function automatic bit opened_by(int slot, real moment);
      for (int q = 0; q < 4; q++)
        if (rise_slot[q][slot % RING] != slot || rise_time[q][slot % RING] > moment) return 1'b0;
      return 1'b1;
    endfunction

    // the first valid word after a release is slot 1 of a frame, since slot 0 lacks its west neighbours
    static function automatic int first_slot_of_run(real put);
      int slot;
      slot = slot_latest[0];
      for (int q = 1; q < 4; q++)
        if (slot_latest[q] < slot) slot = slot_latest[q];
      while (slot > 0 && !opened_by(slot, put))
        slot--;
      slot = slot - (frame_place(slot) + 31) % 32;
      return slot;
    endfunction

    // A marker that arrives two cycles or more from the place recorded at release must stop the
    // output within 8 cycles of its edge: one period to the buffer write, up to three through
    // the frame synchronizer, then eb_slip and dsp_valid.
    static function automatic void check_drift(int slot, real put);
      for (int q = 0; q < 4; q++) begin
        int mark;
        real drift;
        mark = slot_latest[q] - frame_place(slot_latest[q]);
        while (mark >= run_first_slot && (rise_slot[q][mark % RING] != mark || rise_time[q][mark % RING] > put - 8.0 * period))
          mark -= 32;
        if (mark < run_first_slot) continue;
        drift = rise_offset[q][mark % RING] - run_offset[q];
        if (drift >= 2.0 * period + 0.01 || drift <= -2.0 * period - 0.01)
          fail($sformatf("slot %0d valid although quad %0d had drifted %0.2f cycles from its place at release by the marker of slot %0d",
                         slot, q, drift / period, mark));
      end
    endfunction

    static function automatic void observe_core();
      bit valid;
      word_t word;
      real put;
      int slot;
      valid = dsp_valid;
      word = dsp_data;
      put = last_core_rise;
      core_cycles++;
      slot = 0;
      if (valid) begin
        if (!valid_before) begin
          slot = first_slot_of_run(put);
          run_first_slot = slot;
          valid_rises++;
          for (int q = 0; q < 4; q++)
            run_offset[q] = rise_offset[q][(slot - 1 + RING) % RING];
        end else begin
          slot = slot_before + 1;
        end
        valid_count++;
        put_time[slot % RING] = put;
        put_slot[slot % RING] = slot;
        if (forbid_valid)
          fail($sformatf("dsp_valid high for slot %0d %s", slot, forbid_reason));
        if (slot < 1 || !opened_by(slot, put)) begin
          fail($sformatf("valid word before slot %0d was opened at the pins of every quad", slot));
        end else begin
          for (int q = 0; q < 4; q++) begin
            real latency;
            latency = (put - rise_time[q][slot % RING]) / period;
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_quad_min[q]) latency_quad_min[q] = latency;
            if (latency > latency_quad_max[q]) latency_quad_max[q] = latency;
            if (latency > real'(LATENCY_LIMIT))
              fail($sformatf("slot %0d of quad %0d took %0.2f core cycles", slot, q, latency));
          end
        end
        if (drift_guard)
          check_drift(slot, put);
        if (holding) begin
          held_word_t entry;
          entry.slot = slot;
          entry.word = word;
          entry.put = put;
          held.push_back(entry);
        end else if (judge_words) begin
          word_t expected;
          expected = expected_word(slot, active_id, active_id, active_id);
          words_checked++;
          if (word !== expected)
            fail_word($sformatf("slot %0d wrong in sub-ADC (seen/expected)%s%s", slot, lanes_differing(word, expected), nearby_match(slot, word)));
        end
      end else if (valid_before) begin
        valid_falls++;
        if (expect_steady)
          fail($sformatf("dsp_valid fell after slot %0d with no cause", slot_before));
      end
      valid_before = valid;
      slot_before = slot;
    endfunction

    // register port host, four-phase handshake in clk_reg

    static task automatic reg_access(input bit write, input int address, input int data, output int read_data);
      real hold;
      int waited;
      hold = random_between(1.0, 15.0);
      read_data = 0;
      if (!host_preset) begin
        @(posedge clk_reg);
        #(hold);
        reg_addr = 10'(address);
        reg_write = write;
        reg_wdata = 16'(data);
      end
      host_preset = 1'b0;
      @(posedge clk_reg);
      #(hold);
      if (host_abort) return;
      reg_req = 1'b1;
      request_time = $realtime;
      waited = 0;
      forever begin
        @(posedge clk_reg);
        #(hold);
        if (host_abort) return;
        if (reg_ack) break;
        if (rst_core_n) waited++;
        if (waited > 80) begin
          fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
          reg_req = 1'b0;
          return;
        end
      end
      acknowledge_time = last_reg_rise;
      read_data = int'(reg_rdata);
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(posedge clk_reg);
        #(hold);
        if (host_abort) return;
        if (!reg_ack) break;
        if (rst_core_n) waited++;
        if (waited > 80) begin
          fail($sformatf("reg_ack stuck high after %s of %h", write ? "write" : "read", address));
          return;
        end
      end
      reg_addr = 10'($urandom);
      reg_write = 1'($urandom);
      reg_wdata = 16'($urandom);
    endtask

    static task automatic reg_write_word(int address, int data);
      int ignored;
      reg_access(1'b1, address, data, ignored);
    endtask

    static task automatic reg_read_word(int address, output int data);
      reg_access(1'b0, address, 0, data);
    endtask

    static task automatic reg_expect(int address, int expected, string what, int mask = 'hFFFF);
      int data;
      reg_read_word(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    static function automatic int lane_address(int sub_adc, int offset);
      return 'h100 + 'h40 * (sub_adc / 4) + 8 * (sub_adc % 4) + offset;
    endfunction

    static function automatic int quad_address(int quad, int offset);
      return 'h100 + 'h40 * quad + offset;
    endfunction

    // coefficient sets

    static function automatic coef_set_t set_from_lines(logic [47:0] lines [16]);
      coef_set_t set;
      for (int lane = 0; lane < 16; lane++)
        set[48*lane +: 48] = lines[lane];
      return set;
    endfunction

    static function automatic int set_id(coef_set_t set);
      for (int id = 0; id < sets.size(); id++)
        if (sets[id] == set) return id;
      sets.push_back(set);
      return sets.size() - 1;
    endfunction

    static function automatic int field_of(coef_set_t set, int lane, int field);
      return int'(set[48*lane + 32 - 16*field +: 16]);
    endfunction

    static function automatic coef_set_t with_field(coef_set_t set, int lane, int field, int value);
      set[48*lane + 32 - 16*field +: 16] = 16'(value);
      return set;
    endfunction

    static task automatic write_shadow(int lane, int field, int value);
      reg_write_word(lane_address(lane, field), value);
      shadow = with_field(shadow, lane, field, value);
    endtask

    static task automatic write_set(coef_set_t set);
      for (int lane = 0; lane < 16; lane++)
        for (int field = 0; field < 3; field++)
          write_shadow(lane, field, field_of(set, lane, field));
    endtask

    static task automatic read_sets(output coef_set_t shadow_seen, output coef_set_t active_seen);
      int data;
      for (int lane = 0; lane < 16; lane++)
        for (int field = 0; field < 3; field++) begin
          reg_read_word(lane_address(lane, field), data);
          shadow_seen = with_field(shadow_seen, lane, field, data);
          reg_read_word(lane_address(lane, field + 3), data);
          active_seen = with_field(active_seen, lane, field, data);
        end
    endtask

    static task automatic expect_sets(coef_set_t shadow_expected, coef_set_t active_expected, string when);
      coef_set_t shadow_seen;
      coef_set_t active_seen;
      read_sets(shadow_seen, active_seen);
      for (int lane = 0; lane < 16; lane++)
        for (int field = 0; field < 3; field++) begin
          if (field_of(shadow_seen, lane, field) != field_of(shadow_expected, lane, field))
            fail($sformatf("%s: shadow field %0d of sub-ADC %0d is %h, expected %h", when, field, lane,
                           field_of(shadow_seen, lane, field), field_of(shadow_expected, lane, field)));
          if (field_of(active_seen, lane, field) != field_of(active_expected, lane, field))
            fail($sformatf("%s: active field %0d of sub-ADC %0d is %h, expected %h", when, field, lane,
                           field_of(active_seen, lane, field), field_of(active_expected, lane, field)));
        end
    endtask

    // commits: words are held until the switch can be placed

    static task automatic start_hold();
      held.delete();
      holding = 1'b1;
    endtask

    // the words held must show one switch from the old set to the new one, at a slot whose word left between the two times
    static function automatic void place_switch(int old_id, int new_id, real earliest, real latest, string what);
      int first;
      int found;
      holding = 1'b0;
      words_checked += held.size();
      if (sets[old_id] == sets[new_id]) begin
        foreach (held[index])
          if (held[index].word !== expected_word(held[index].slot, old_id, old_id, old_id))
            fail_word($sformatf("%s: slot %0d wrong%s", what, held[index].slot,
                           lanes_differing(held[index].word, expected_word(held[index].slot, old_id, old_id, old_id))));
        active_id = new_id;
        held.delete();
        return;
      end
      first = -1;
      foreach (held[index])
        if (first < 0 && held[index].word !== expected_word(held[index].slot, old_id, old_id, old_id))
          first = index;
      if (first < 0) begin
        fail($sformatf("%s: no word of the new set among %0d held", what, held.size()));
        active_id = new_id;
        held.delete();
        return;
      end
      found = -1;
      for (int switch_slot = held[first].slot + 1; switch_slot >= held[first].slot && found < 0; switch_slot--) begin
        bit good;
        good = 1'b1;
        for (int index = first; index < held.size() && good; index++) begin
          int slot;
          slot = held[index].slot;
          if (held[index].word !== expected_word(slot, slot - 1 >= switch_slot ? new_id : old_id,
                                                slot >= switch_slot ? new_id : old_id, slot + 1 >= switch_slot ? new_id : old_id))
            good = 1'b0;
        end
        if (good) found = switch_slot;
      end
      if (found < 0) begin
        int slot;
        slot = held[first].slot;
        fail($sformatf("%s: no single switch explains the words from slot %0d; as a switch at slot %0d it differs in%s", what, slot, slot + 1,
                       lanes_differing(held[first].word, expected_word(slot, old_id, old_id, new_id))));
        for (int index = first + 1; index < held.size() && index < first + 4; index++)
          $display("  slot %0d against the new set:%s", held[index].slot,
                   lanes_differing(held[index].word, expected_word(held[index].slot, new_id, new_id, new_id)));
      end else begin
        real put;
        put = held[first].put + real'(found - held[first].slot) * period;
        switch_slots.push_back(found);
        if (put < earliest + 10.0 * period || put > latest + 16.0 * period)
          fail($sformatf("%s: first slot of the new set (%0d) left at %0.1f ns, outside %0.1f to %0.1f ns",
                         what, found, put, earliest + 10.0 * period, latest + 16.0 * period));
      end
      active_id = new_id;
      held.delete();
    endfunction

    static task automatic commit_shadow(string what);
      int new_id;
      real earliest;
      new_id = set_id(shadow);
      start_hold();
      reg_write_word(COMMIT, $urandom_range(0, 'hFFFF));
      earliest = request_time;
      wait_cycles(24);
      place_switch(active_id, new_id, earliest, acknowledge_time, what);
    endtask

    // steady output

    static task automatic wait_valid(int cycles, string what);
      int waited;
      waited = 0;
      while (!valid_before && waited < cycles) begin
        @(posedge clk_core);
        waited++;
      end
      @(negedge clk_core);
      if (!valid_before) begin
        int status [4];
        fail($sformatf("dsp_valid still low %0d cycles after %s", cycles, what));
        for (int q = 0; q < 4; q++)
          reg_read_word(quad_address(q, BUFFER_STATUS), status[q]);
        $display("  BUFFER_STATUS of the quads: %h %h %h %h", status[0], status[1], status[2], status[3]);
      end
    endtask

    static task automatic expect_low_at(real moment, string what);
      wait_until(moment);
      @(negedge clk_core);
      #0.001;
      if (valid_before)
        fail($sformatf("dsp_valid still high %0.1f cycles after %s", ($realtime - moment) / period, what));
    endtask

    // counters read against the slots that were read between the clear and the read

    static function automatic int count_events(int lane, bit over_range, real clear_early, real clear_late,
                                        real read_early, real read_late, output int least);
      int most;
      int from;
      int to;
      least = 0;
      most = 0;
      from = slot_before - RING + 64;
      if (slot_before - int'(($realtime - clear_early) / period) - 64 > from)
        from = slot_before - int'(($realtime - clear_early) / period) - 64;
      to = slot_before;
      for (int slot = from; slot <= to; slot++) begin
        real read_first;
        real read_last;
        logic [15:0] field;
        bit event_seen;
        if (slot < 1 || put_slot[slot % RING] != slot) continue;
        read_first = put_time[slot % RING] - 14.0 * period;
        read_last = put_time[slot % RING] - 8.0 * period;
        field = source_slot(slot)[16*lane +: 16];
        event_seen = over_range ? over_range_of(field) : parity_error_of(field);
        if (!event_seen) continue;
        if (read_first > clear_late && read_last < read_early) least++;
        if (read_last > clear_early && read_first < read_late) most++;
      end
      return most;
    endfunction

    static task automatic check_counters_since(real clear_early [32], real clear_late [32], string when);
      for (int index = 0; index < 32; index++) begin
        int lane;
        bit over_range;
        int data;
        int least;
        int most;
        real read_early;
        lane = index / 2;
        over_range = index % 2;
        reg_read_word(lane_address(lane, over_range ? OVER_RANGE : PARITY_ERRORS), data);
        read_early = request_time;
        wait_cycles(16);
        most = count_events(lane, over_range, clear_early[index], clear_late[index], read_early, acknowledge_time, least);
        if (data < least || data > most)
          fail($sformatf("%s: %s of sub-ADC %0d reads %0d, expected %0d to %0d", when,
                         over_range ? "OVER_RANGE" : "PARITY_ERRORS", lane, data, least, most));
      end
    endtask

    static task automatic clear_counters(output real clear_early [32], output real clear_late [32]);
      for (int index = 0; index < 32; index++) begin
        reg_write_word(lane_address(index / 2, index % 2 ? OVER_RANGE : PARITY_ERRORS), $urandom_range(0, 'hFFFF));
        clear_early[index] = request_time;
        clear_late[index] = acknowledge_time;
      end
    endtask

    // resets

    static task automatic assert_reset(int which);
      reset_assert_time[which] = $realtime;
      case (which)
        CORE: begin
          rst_core_n = 1'b0;
          active_id = 0;
          shadow = sets[0];
          holding = 1'b0;
          held.delete();
        end
        ADC: rst_adc_n = 1'b0;
        default: begin
          rst_reg_n = 1'b0;
          host_abort = 1'b1;
          reg_req = 1'b0;
        end
      endcase
    endtask

    static task automatic release_reset(int which);
      reset_release_time[which] = $realtime;
      case (which)
        CORE: rst_core_n = 1'b1;
        ADC: rst_adc_n = 1'b1;
        default: rst_reg_n = 1'b1;
      endcase
    endtask

    static function automatic real minimum_length(int which);
      case (which)
        CORE: return 58.2;
        ADC: return 58.2;
        default: return 160.0;
      endcase
    endfunction

    // run start

    static task automatic load_vectors();
      slot_t blank;
      blank = '1;
      foreach (stream_table[index]) stream_table[index] = blank;
      foreach (tone_table[index]) tone_table[index] = blank;
      foreach (notone_table[index]) notone_table[index] = blank;
      foreach (expected_default[index]) expected_default[index] = blank;
      foreach (expected_coefficients[index]) expected_coefficients[index] = blank;
      foreach (expected_limits[index]) expected_limits[index] = blank;
      foreach (boundary[index]) boundary[index] = blank;
      foreach (boundary_limits[index]) boundary_limits[index] = blank;
      foreach (coefficient_lines[index]) coefficient_lines[index] = '1;
      foreach (limit_lines[index]) limit_lines[index] = '1;
      foreach (tone_rows[index]) tone_rows[index] = '1;
      $readmemh("tests/cases/stream.hex", stream_table);
      $readmemh("tests/cases/tone.hex", tone_table);
      $readmemh("tests/cases/notone.hex", notone_table);
      $readmemh("tests/cases/expected_default.hex", expected_default);
      $readmemh("tests/cases/expected.hex", expected_coefficients);
      $readmemh("tests/cases/expected_limits.hex", expected_limits);
      $readmemh("tests/cases/commit_boundary.hex", boundary);
      $readmemh("tests/cases/commit_boundary_limits.hex", boundary_limits);
      $readmemh("tests/cases/coefficients.hex", coefficient_lines);
      $readmemh("tests/cases/coefficients_limits.hex", limit_lines);
      $readmemh("tests/cases/tone_expected.hex", tone_rows);

      // a file that is short leaves the last entries blank
      if (stream_table[1023] == blank || tone_table[511] == blank || notone_table[511] == blank
          || expected_default[1023] == blank || expected_coefficients[1023] == blank || expected_limits[1023] == blank
          || boundary[2047] == blank || boundary_limits[2047] == blank || coefficient_lines[15] == '1
          || limit_lines[15] == '1 || tone_rows[15] == '1)
        fail("a vector file in tests/cases is missing or short");
      foreach (expected_default[index])
        if (!file_line_clean(expected_default[index]) || !file_line_clean(expected_coefficients[index])
            || !file_line_clean(expected_limits[index]))
          fail($sformatf("expected files: line %0d holds a value wider than 13 bits", index));

      sets.delete();
      for (int lane = 0; lane < 16; lane++)
        shadow[48*lane +: 48] = {16'h0000, 16'h8000, 16'h0000};
      sets.push_back(shadow);
      sets.push_back(set_from_lines(coefficient_lines));
      sets.push_back(set_from_lines(limit_lines));
      active_id = 0;
    endtask

    // the bench's own arithmetic must agree with every expected file before it judges anything
    static task automatic check_model();
      int wrong;
      wrong = 0;
      for (int slot = 0; slot < 1024; slot++) begin
        slot_t earlier;
        slot_t own;
        slot_t later;
        earlier = stream_table[(slot + 1023) % 1024];
        own = stream_table[slot];
        later = stream_table[(slot + 1) % 1024];
        if (correct(earlier, own, later, sets[0], sets[0], sets[0]) != from_file(expected_default[slot])) wrong++;
        if (correct(earlier, own, later, sets[1], sets[1], sets[1]) != from_file(expected_coefficients[slot])) wrong++;
        if (correct(earlier, own, later, sets[2], sets[2], sets[2]) != from_file(expected_limits[slot])) wrong++;
        if (correct(earlier, own, later, sets[0], sets[0], sets[1]) != from_file(boundary[2*((slot+1)%1024)])) wrong++;
        if (correct(earlier, own, later, sets[0], sets[1], sets[1]) != from_file(boundary[2*slot+1])) wrong++;
        if (correct(earlier, own, later, sets[1], sets[1], sets[2]) != from_file(boundary_limits[2*((slot+1)%1024)])) wrong++;
        if (correct(earlier, own, later, sets[1], sets[2], sets[2]) != from_file(boundary_limits[2*slot+1])) wrong++;
      end
      if (wrong != 0)
        fail($sformatf("the bench's correction differs from the expected files in %0d words", wrong));
    endtask

    static task automatic set_phases(real phase [4], real duty [4]);
      for (int q = 0; q < 4; q++) begin
        fwd_offset[q] = phase[q];
        fwd_target[q] = phase[q];
        fwd_step[q] = 0.0;
        fwd_duty[q] = duty[q];
      end
    endtask

    static task automatic random_phases();
      real phase [4];
      real duty [4];
      for (int q = 0; q < 4; q++) begin
        phase[q] = random_between(0.0, period);
        duty[q] = random_between(0.45, 0.55);
      end
      set_phases(phase, duty);
    endtask

    static task automatic start_clocks(int kind);
      source_start.delete();
      source_kind.delete();
      source_start.push_back(0);
      source_kind.push_back(kind);
      core_start = random_between(2.0, 2.0 + period);
      fwd_start = 20.0;
      for (int q = 0; q < 4; q++)
        if (fwd_core_edge[q] != EDGE_FREE) begin
          fwd_offset[q] = core_start - fwd_start - (fwd_core_edge[q] == EDGE_FALL ? fwd_duty[q] * period : 0.0);
          while (fwd_offset[q] < 0.0)
            fwd_offset[q] += period;
          fwd_target[q] = fwd_offset[q];
        end
      clocks_on = 1'b1;
      fwd_enable = 1'b1;
    endtask

    // all resets from the start, released apart in random order
    static task automatic bring_up(int kind);
      rst_core_n = 1'b1;
      rst_adc_n = 1'b1;
      rst_reg_n = 1'b1;
      #1;
      assert_reset(CORE);
      assert_reset(ADC);
      assert_reset(REG);
      start_clocks(kind);
      #10;
      judging = 1'b1;
      fork
        begin #(random_between(100.0, 250.0)); release_reset(CORE); end
        begin #(random_between(100.0, 250.0)); release_reset(ADC); end
        begin #(random_between(200.0, 300.0)); release_reset(REG); host_abort = 1'b0; end
      join
      wait_valid(300, "the first release");
    endtask

    // tests

    static task automatic test_workload();
      longint steady_from;
      longint steady_valid;
      real samples;
      random_phases();
      bring_up(STREAM);
      expect_steady = 1'b1;
      write_set(sets[1]);
      commit_shadow("commit of coefficients.hex");
      if (active_id != 1) fail("the committed set is not coefficients.hex");
      steady_from = core_cycles;
      steady_valid = valid_count;
      wait_cycles(2500);
      @(negedge clk_core);
      samples = 16.0 * real'(valid_count - steady_valid) / real'(core_cycles - steady_from);
      $display("FIGURE samples_per_cycle %0.3f", samples);
      if (samples < 16.0) fail($sformatf("%0.3f samples per cycle in steady traffic", samples));
      reg_expect(lane_address(2, GAIN_ACTIVE), field_of(sets[1], 2, GAIN), "GAIN_ACTIVE of sub-ADC 2");
      reg_expect(lane_address(13, SKEW_ACTIVE), field_of(sets[1], 13, SKEW), "SKEW_ACTIVE of sub-ADC 13");
    endtask

    static task automatic test_phases();
      real phase [4];
      real duty [4];
      phase = '{0.12 * period, 0.93 * period, 0.47 * period, 0.71 * period};
      duty = '{0.45, 0.55, 0.45, 0.55};
      set_phases(phase, duty);
      bring_up(STREAM);
      expect_steady = 1'b1;
      drift_guard = 1'b1;
      wait_cycles(50);

      // drift each clock to 0.9 cycle either way of its place at release, then back across
      for (int q = 0; q < 4; q++)
        fwd_step[q] = 0.010;
      fwd_target[0] = run_offset[0] + 0.9 * period;
      fwd_target[1] = run_offset[1] - 0.9 * period;
      fwd_target[2] = run_offset[2] + 0.9 * period;
      fwd_target[3] = run_offset[3] - 0.5 * period;
      wait_cycles(700);
      fwd_target[2] = run_offset[2] - 0.9 * period;
      fwd_target[3] = run_offset[3] + 0.5 * period;
      wait_cycles(1400);
      for (int q = 0; q < 4; q++)
        $display("quad %0d: latency %0.2f to %0.2f core cycles, drift now %0.2f cycles", q,
                 latency_quad_min[q], latency_quad_max[q], (fwd_offset[q] - run_offset[q]) / period);
      reg_expect(STATUS, ALIGNED, "STATUS in steady traffic");
      reg_expect(SLIP_COUNT, 0, "SLIP_COUNT after drift inside the window");
    endtask

    static task automatic drift_beyond(int quad, real cycles, string what);
      int falls;
      int count;
      falls = valid_falls;
      fwd_step[quad] = 0.020;
      fwd_target[quad] = run_offset[quad] + cycles * period;
      while ((fwd_offset[quad] - fwd_target[quad]) > 0.001 || (fwd_target[quad] - fwd_offset[quad]) > 0.001)
        wait_cycles(32);
      wait_cycles(300);
      wait_valid(200, what);
      if (valid_falls == falls)
        fail($sformatf("%s: dsp_valid never fell", what));
      reg_read_word(SLIP_COUNT, count);
      if (count != valid_falls)
        fail($sformatf("%s: SLIP_COUNT is %0d after %0d drops of dsp_valid", what, count, valid_falls));
      for (int q = 0; q < 4; q++)
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED | (q == quad ? SLIPPED : 0), what, 'h000F);
      reg_write_word(quad_address(quad, BUFFER_STATUS), SLIPPED);
      reg_expect(quad_address(quad, BUFFER_STATUS), READY | RELEASED, "BUFFER_STATUS after clearing SLIPPED", 'h000F);
      wait_cycles(200);
    endtask

    static task automatic test_slip();
      random_phases();
      bring_up(STREAM);
      drift_guard = 1'b1;
      wait_cycles(100);
      drift_beyond(1, 2.6, "quad 1 drifting late");
      drift_beyond(1, -2.6, "quad 1 drifting early");
      drift_beyond(2, -2.6, "quad 2 drifting early");
      reg_write_word(SLIP_COUNT, 0);
      reg_expect(SLIP_COUNT, 0, "SLIP_COUNT after a write");
    endtask

    static task automatic marker_fault_event(int quad, int kind, string what);
      int frame_errors [4];
      int slips;
      int target;
      int error_slot;
      real error_time;
      int data;
      for (int q = 0; q < 4; q++)
        reg_read_word(quad_address(q, FRAME_ERRORS), frame_errors[q]);
      reg_read_word(SLIP_COUNT, slips);
      expect_steady = 1'b0;
      target = (slot_latest[quad] / 32 + 3) * 32;
      marker_slot[quad] = kind == MARKER_EXTRA ? target + 16 : target;
      marker_fault[quad] = kind;
      error_slot = kind == MARKER_EARLY ? target - 1 : marker_slot[quad];
      wait (slot_latest[quad] >= error_slot);
      error_time = rise_time[quad][error_slot % RING];
      // The bound of 10 cycles is the capture flop, the buffer write, the two-flop error
      // synchronizer, eb_slip and the output register, with a cycle of phase to spare.
      expect_low_at(error_time + 10.0 * period, what);
      wait (slot_latest[quad] >= target + 40);
      marker_fault[quad] = MARKER_GOOD;
      wait_valid(200, what);
      expect_steady = 1'b1;

      for (int q = 0; q < 4; q++) begin
        reg_read_word(quad_address(q, FRAME_ERRORS), data);
        if (q == quad && data != frame_errors[q] + (kind == MARKER_LATE ? 2 : 1))
          fail($sformatf("%s: FRAME_ERRORS of quad %0d went from %0d to %0d", what, q, frame_errors[q], data));
        if (q != quad && data != frame_errors[q])
          fail($sformatf("%s: FRAME_ERRORS of quad %0d went from %0d to %0d", what, q, frame_errors[q], data));
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED | (q == quad ? FRAME_ERROR : 0), what, 'h0007);
      end
      reg_expect(SLIP_COUNT, slips + 1, {what, ": SLIP_COUNT"});
      reg_write_word(quad_address(quad, BUFFER_STATUS), FRAME_ERROR);
      reg_expect(quad_address(quad, BUFFER_STATUS), READY | RELEASED, {what, ": BUFFER_STATUS after clearing FRAME_ERROR"}, 'h0007);
    endtask

    // the converter restarts its frame at another slot on every quad, and the quads must lock to the new place
    static task automatic frame_restart(int shift, string what);
      int frame_errors [4];
      int slips;
      int first;
      int error_slot;
      int data;
      real error_time;
      for (int q = 0; q < 4; q++)
        reg_read_word(quad_address(q, FRAME_ERRORS), frame_errors[q]);
      reg_read_word(SLIP_COUNT, slips);
      expect_steady = 1'b0;
      first = slot_latest[0];
      for (int q = 1; q < 4; q++)
        if (slot_latest[q] > first) first = slot_latest[q];
      first = (first / 32 + 3) * 32;
      frame_shift_before = frame_shift;
      frame_shift_slot = first;
      frame_shift = shift;

      // the first marker missing from the old place, or the first at the new one
      error_slot = first + (frame_shift_before < shift ? frame_shift_before : shift);
      for (int q = 0; q < 4; q++)
        wait (slot_latest[q] >= error_slot);
      error_time = rise_time[0][error_slot % RING];
      for (int q = 1; q < 4; q++)
        if (rise_time[q][error_slot % RING] < error_time) error_time = rise_time[q][error_slot % RING];
      expect_low_at(error_time + 10.0 * period, what);
      for (int q = 0; q < 4; q++)
        wait (slot_latest[q] >= first + shift + 72);
      wait_valid(200, what);
      expect_steady = 1'b1;

      for (int q = 0; q < 4; q++) begin
        reg_read_word(quad_address(q, FRAME_ERRORS), data);
        if (data != frame_errors[q] + 1)
          fail($sformatf("%s: FRAME_ERRORS of quad %0d went from %0d to %0d", what, q, frame_errors[q], data));
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED | FRAME_ERROR | SLIPPED, what, 'h000F);
        reg_write_word(quad_address(q, BUFFER_STATUS), FRAME_ERROR | SLIPPED);
      end
      reg_expect(SLIP_COUNT, slips + 1, {what, ": SLIP_COUNT"});
      reg_expect(STATUS, ALIGNED, {what, ": STATUS"});
      wait_cycles(300);
    endtask

    // every slot of the flagged source counts in both counters of every sub-ADC
    static task automatic counter_saturation();
      real clear_early [32];
      real clear_late [32];
      int start_slot;
      real full_time;
      start_slot = add_source(FLAGGED, 32);
      wait (slot_before > start_slot + 40);

      // slots read while the quads are not released count nothing
      clear_counters(clear_early, clear_late);
      expect_steady = 1'b0;
      assert_reset(ADC);
      wait_cycles(1000);
      release_reset(ADC);
      wait_valid(300, "a long rst_adc_n with flagged slots");
      expect_steady = 1'b1;
      wait_cycles(100);
      check_counters_since(clear_early, clear_late, "flagged slots across a long rst_adc_n");

      // exact counts past 2048, then saturation
      clear_counters(clear_early, clear_late);
      wait_cycles(2300);
      check_counters_since(clear_early, clear_late, "2,300 cycles of flagged slots");
      full_time = clear_late[0];
      for (int index = 1; index < 32; index++)
        if (clear_late[index] > full_time) full_time = clear_late[index];
      wait_until(full_time + 65600.0 * period);
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 0; index < 32; index++)
          reg_expect(lane_address(index / 2, index % 2 ? OVER_RANGE : PARITY_ERRORS), 'hFFFF,
                     $sformatf("%s of sub-ADC %0d after 65,600 flagged slots", index % 2 ? "OVER_RANGE" : "PARITY_ERRORS", index / 2));
        wait_cycles(40);
      end

      // a write clears a saturated counter
      clear_counters(clear_early, clear_late);
      wait_cycles(100);
      check_counters_since(clear_early, clear_late, "after clearing saturated counters");
    endtask

    static task automatic test_frame();
      real clear_early [32];
      real clear_late [32];
      random_phases();
      bring_up(STREAM);
      expect_steady = 1'b1;
      for (int q = 0; q < 4; q++)
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED, "BUFFER_STATUS in steady traffic", 'h020F);

      // parity and over-range counts over a steady stretch
      clear_counters(clear_early, clear_late);
      wait_cycles(200);
      check_counters_since(clear_early, clear_late, "steady traffic");

      marker_fault_event(0, MARKER_EARLY, "marker one slot early on quad 0");
      marker_fault_event(1, MARKER_LATE, "marker one slot late on quad 1");
      marker_fault_event(2, MARKER_MISSING, "marker missing on quad 2");
      marker_fault_event(3, MARKER_EXTRA, "extra marker on quad 3");
      frame_restart(11, "frame restarted 11 slots later");
      frame_restart(30, "frame restarted 2 slots earlier");

      reg_write_word(quad_address(3, FRAME_ERRORS), 0);
      reg_expect(quad_address(3, FRAME_ERRORS), 0, "FRAME_ERRORS after a write");

      counter_saturation();
    endtask

    // a forwarded clock that stops with rst_adc_n high, its converter running on
    static task automatic clock_stop(int quad, int edges, bit high, string what);
      int slips;
      int frame_errors;
      int data;
      int stop_slot;
      real stop_time;
      reg_read_word(SLIP_COUNT, slips);
      reg_read_word(quad_address(quad, FRAME_ERRORS), frame_errors);
      wait_cycles($urandom_range(0, 31));
      stop_slot = slot_latest[quad];
      wait (slot_latest[quad] != stop_slot);
      expect_steady = 1'b0;
      fwd_hold_high[quad] = high;
      fwd_hold[quad] = 1'b1;
      stop_slot = slot_latest[quad] + 1;
      stop_time = rise_time[quad][slot_latest[quad] % RING] + period;

      // no word of a slot that never reached the pins may go out as valid
      expect_low_at(stop_time + 8.0 * period, what);
      forbid_valid = 1'b1;
      forbid_reason = {"while ", what};
      if (edges > 150) begin
        reg_expect(STATUS, 0, {what, ": STATUS"}, ALIGNED);
        reg_expect(quad_address(quad, BUFFER_STATUS), 0, {what, ": BUFFER_STATUS"}, READY | RELEASED);
      end
      // a clock held high is let go before its last missing cycle's falling edge, so that it
      // falls once and rises at the next edge
      wait_until(stop_time + (real'(edges) - (high ? 0.75 : 0.5)) * period);
      forbid_valid = 1'b0;
      fwd_hold[quad] = 1'b0;
      fwd_hold_high[quad] = 1'b0;
      wait_valid(400, {what, " and started again"});
      expect_steady = 1'b1;

      reg_expect(SLIP_COUNT, slips + 1, {what, ": SLIP_COUNT"});
      reg_read_word(quad_address(quad, FRAME_ERRORS), data);
      if (data != frame_errors + (edges % 32 == 0 ? 0 : 1))
        fail($sformatf("%s: FRAME_ERRORS of quad %0d went from %0d to %0d", what, quad, frame_errors, data));
      reg_expect(quad_address(quad, BUFFER_STATUS), READY | RELEASED | SLIPPED | (edges % 32 == 0 ? 0 : FRAME_ERROR), what, 'h000F);
      reg_write_word(quad_address(quad, BUFFER_STATUS), SLIPPED | FRAME_ERROR);
      wait_cycles(200);
    endtask

    // A stop of a few edges on quad 3 while the top collects the markers of a release, in
    // steps of one cycle across the marker, so that its short slip meets the release.
    static task automatic short_stops();
      for (int frames = 2; frames <= 4; frames++)
        for (int offset = -6; offset <= 3; offset++) begin
          int first;
          int mark;
          expect_steady = 1'b0;
          first = slot_latest[1];
          wait (slot_latest[1] != first);
          fwd_hold[1] = 1'b1;
          wait_cycles(4);
          fwd_hold[1] = 1'b0;
          mark = (slot_latest[0] / 32 + frames) * 32 + offset;
          wait (slot_latest[3] >= mark);
          fwd_hold[3] = 1'b1;
          wait_cycles(4);
          fwd_hold[3] = 1'b0;
          wait_cycles(12);
          wait_valid(400, $sformatf("short stops %0d frames and %0d cycles apart", frames, offset));
          expect_steady = 1'b1;
          wait_cycles(40);
        end
      for (int q = 0; q < 4; q++)
        reg_write_word(quad_address(q, BUFFER_STATUS), SLIPPED | FRAME_ERROR);
    endtask

    // rst_adc_n is released while every forwarded clock is held, and the clocks start again with a
    // marker on their first rising edge. The release is synchronous in fwd_clk, so that marker is
    // lost and the quads are ready on the two after it. With test_mode high the synchronizer is
    // bypassed, the marker counts, and the quads are ready one frame earlier. Equal phases let the
    // top release on the marker that makes the quads ready. Phases spread over 1.5 cycles put
    // that marker's arrivals in two core cycles, so the release takes the marker after it.
    static task automatic adc_release_on_held_clocks(bit bypass, real phase [4], string what);
      int first;
      int bound;
      expect_steady = 1'b0;
      for (int q = 0; q < 4; q++) begin
        fwd_hold[q] = 1'b1;
        fwd_target[q] = phase[q];
        fwd_step[q] = 0.5 * period;
      end
      wait_cycles(8);
      assert_reset(ADC);
      #(minimum_length(ADC) + 20.0);
      release_reset(ADC);
      wait_cycles(10);
      first = converter_slot[0];
      for (int q = 1; q < 4; q++)
        if (converter_slot[q] > first) first = converter_slot[q];
      first += 8;
      while (frame_place(first) != 0)
        first++;
      for (int q = 0; q < 4; q++)
        resume_slot[q] = first;
      wait_valid(500, what);
      expect_steady = 1'b1;
      bound = first + 65;
      if (!bypass && run_first_slot < bound)
        fail($sformatf("%s: first valid slot %0d, but the marker of slot %0d came on the first edge after the release and must be lost, so no word before slot %0d",
                       what, run_first_slot, first, bound));
      if (bypass && run_first_slot > bound)
        fail($sformatf("%s: first valid slot %0d, but the bypassed synchronizer takes the marker of slot %0d, so slot %0d must be valid",
                       what, run_first_slot, first, bound));
      wait_cycles(100);
    endtask

    // test_mode opens every clock gate, so the coefficient banks no longer hold what was written
    // and the words are not judged
    static task automatic test_mode_release();
      real equal [4];
      real spread [4];
      equal = '{0.3 * period, 0.3 * period, 0.3 * period, 0.3 * period};
      spread = '{0.1 * period, 0.6 * period, 1.1 * period, 1.6 * period};
      adc_release_on_held_clocks(1'b0, equal, "rst_adc_n released on held clocks");
      judge_words = 1'b0;
      test_mode = 1'b1;
      adc_release_on_held_clocks(1'b1, spread, "rst_adc_n released on held clocks in test_mode");
    endtask

    // Every forwarded clock starts with one edge at clk_core's, alternately 1 ps before and 1 ps
    // after it (the rising edge in quads 0 and 3, the falling edge in quads 1 and 2), so that the
    // toggle of that edge reads unchanged in every cycle. Then each moves its other edge there.
    static task automatic test_clock_stop();
      random_phases();
      fwd_core_edge = '{EDGE_RISE, EDGE_FALL, EDGE_FALL, EDGE_RISE};
      for (int q = 0; q < 4; q++)
        fwd_jitter[q] = 0.001;
      bring_up(STREAM);
      expect_steady = 1'b1;
      drift_guard = 1'b1;
      expect_running("one edge of every forwarded clock at clk_core's");
      for (int q = 0; q < 4; q++) begin
        fwd_step[q] = 0.010;
        fwd_target[q] = fwd_offset[q] + (fwd_core_edge[q] == EDGE_RISE ? -fwd_duty[q] : fwd_duty[q]) * period;
      end
      wait_cycles(500);
      expect_running("the other edge of every forwarded clock at clk_core's");
      drift_guard = 1'b0;
      wait_cycles(100);
      clock_stop(1, 200, 1'b0, "fwd_clk1 stopped low for 200 cycles");
      clock_stop(3, 64, 1'b0, "fwd_clk3 stopped low for two frames");
      clock_stop(0, 45, 1'b0, "fwd_clk0 stopped low for 45 cycles");
      clock_stop(2, 200, 1'b1, "fwd_clk2 stopped high for 200 cycles");
      clock_stop(0, 3, 1'b0, "fwd_clk0 stopped low for three cycles");
      clock_stop(3, 3, 1'b1, "fwd_clk3 stopped high for three cycles");
      short_stops();
      test_mode_release();
    endtask

    // sixteen samples every cycle, and every quad released, with the forwarded clocks where they are
    static task automatic expect_running(string what);
      longint steady_from;
      longint steady_valid;
      real samples;
      steady_from = core_cycles;
      steady_valid = valid_count;
      wait_cycles(1000);
      @(negedge clk_core);
      samples = 16.0 * real'(valid_count - steady_valid) / real'(core_cycles - steady_from);
      if (samples < 16.0)
        fail($sformatf("%s: %0.3f samples per cycle", what, samples));
      for (int q = 0; q < 4; q++)
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED, $sformatf("%s: BUFFER_STATUS of quad %0d", what, q), 'h000F);
      reg_expect(STATUS, ALIGNED, {what, ": STATUS"});
      reg_expect(SLIP_COUNT, 0, {what, ": SLIP_COUNT"});
    endtask

    // rst_core_n alone, released at every fourth slot of two frames, so that it meets
    // every frame toggle at 0 and at 1, with the error toggle of quad 2 at 1
    static task automatic test_core_reset_frame();
      random_phases();
      bring_up(STREAM);
      expect_steady = 1'b1;
      marker_fault_event(2, MARKER_MISSING, "marker missing on quad 2");
      for (int step = 0; step < 16; step++) begin
        int place;
        int data;
        place = slot_latest[0] % 64;
        wait (slot_latest[0] % 64 == (4 * step + 56) % 64 && slot_latest[0] % 64 != place);
        expect_steady = 1'b0;
        #(random_between(0.0, period));
        assert_reset(CORE);
        #(0.1);
        forbid_valid = 1'b1;
        forbid_reason = "while rst_core_n is low";
        #(minimum_length(CORE) - 0.1);
        release_reset(CORE);
        forbid_valid = 1'b0;
        wait_valid(300, $sformatf("rst_core_n released near slot %0d of 64", 4 * step));
        expect_steady = 1'b1;
        for (int q = 0; q < 4; q++) begin
          reg_expect(quad_address(q, FRAME_ERRORS), 0, $sformatf("FRAME_ERRORS after rst_core_n near slot %0d of 64", 4 * step));
          reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED, $sformatf("BUFFER_STATUS after rst_core_n near slot %0d of 64", 4 * step), 'h000F);
        end
        reg_expect(SLIP_COUNT, 0, $sformatf("SLIP_COUNT after rst_core_n near slot %0d of 64", 4 * step));
        wait_cycles(64);
      end
    endtask

    // a reset while a transfer waits for reg_ack: the access is performed after the core leaves reset
    static task automatic core_reset_in_transfer(int step, bit write);
      int address;
      int value;
      int data;
      int expected;
      real assert_at;
      address = lane_address(step % 16, GAIN);
      value = 'h4000 + step;
      if (!write) write_shadow(step % 16, GAIN, value);
      fork
        reg_access(write, address, value, data);
        begin
          wait (reg_req);
          assert_at = $realtime + real'(step) * period + random_between(0.0, period);
          wait_until(assert_at);
          assert_reset(CORE);
          #(minimum_length(CORE));
          release_reset(CORE);
        end
      join
      // the assertion reaches clk_reg through a two-flop synchronizer, so an access performed before
      // the reset can still be acknowledged within two clk_reg periods of it
      if (acknowledge_time < reset_assert_time[CORE] + 2.0 * REG_PERIOD) begin
        expected = 'h8000;
        if (!write && data != value)
          fail($sformatf("read acknowledged before the core reset was seen returned %h, expected %h", data, value));
      end else begin
        expected = write ? value : 'h8000;
        if (acknowledge_time <= reset_release_time[CORE])
          fail($sformatf("transfer acknowledged at %0.1f ns while the core was in reset", acknowledge_time));
        if (!write && data != 'h8000)
          fail($sformatf("read performed after the core reset returned %h, expected the reset value", data));
      end
      if (write) shadow = with_field(shadow, step % 16, GAIN, expected);
      reg_expect(address, expected, $sformatf("GAIN after a core reset %0d cycles into a %s", step, write ? "write" : "read"));
    endtask

    // a register reset drops the transfer in flight; the next request starts in the first cycle after it
    static task automatic reg_reset_in_transfer(int step);
      int address;
      int value;
      int data;
      int old_value;
      address = lane_address(step % 16, SKEW);
      old_value = field_of(shadow, step % 16, SKEW);
      value = old_value ^ 'h1234;
      fork
        reg_access(1'b1, address, value, data);
        begin
          wait (reg_req);
          wait_until(request_time + real'(step) * REG_PERIOD / 2.0 + random_between(0.0, REG_PERIOD / 2.0));
          assert_reset(REG);
          #(minimum_length(REG));
          reg_addr = 10'(ID);
          reg_write = 1'b0;
          host_preset = 1'b1;
          release_reset(REG);
          host_abort = 1'b0;
        end
      join
      reg_read_word(ID, data);
      if (data != 'h5C16)
        fail($sformatf("read of ID in the first cycle after rst_reg_n returned %h", data));
      reg_read_word(address, data);
      if (data != old_value && data != value)
        fail($sformatf("SKEW after a register reset %0d half cycles into a write is %h, neither %h nor %h", step, data, old_value, value));
      shadow = with_field(shadow, step % 16, SKEW, data);
    endtask

    // no reset yet: random converter pins and register requests scramble the state
    static task automatic garbage_start();
      rst_core_n = 1'b1;
      rst_adc_n = 1'b1;
      rst_reg_n = 1'b1;
      fwd_garbage = 1'b1;
      start_clocks(STREAM);
      repeat (16) begin
        @(posedge clk_reg);
        #(random_between(1.0, 15.0));
        reg_req = 1'($urandom);
        reg_write = 1'($urandom);
        reg_addr = 10'($urandom);
        reg_wdata = 16'($urandom);
      end
    endtask

    static task automatic test_resets();
      int data;
      int slips;
      int counts [8];
      random_phases();

      // from a random start state, all three resets together at their minimum length
      garbage_start();
      #(random_between(0.0, 40.0));
      judging = 1'b1;
      assert_reset(CORE);
      assert_reset(ADC);
      assert_reset(REG);
      fwd_garbage = 1'b0;
      #(0.1);
      if (dsp_valid) fail("dsp_valid high at once after rst_core_n");
      fork
        begin #(minimum_length(CORE)); release_reset(CORE); end
        begin #(minimum_length(ADC)); release_reset(ADC); end
        begin
          #(minimum_length(REG));
          reg_addr = 10'(ID);
          reg_write = 1'b0;
          host_preset = 1'b1;
          release_reset(REG);
          host_abort = 1'b0;
        end
      join
      reg_read_word(ID, data);
      if (data != 'h5C16) fail($sformatf("ID after all resets reads %h", data));
      wait_valid(300, "all resets at their minimum length");
      reg_expect(SLIP_COUNT, 0, "SLIP_COUNT after all resets");
      reg_expect(STATUS, ALIGNED, "STATUS after all resets");
      reg_expect(lane_address(5, GAIN_ACTIVE), 'h8000, "GAIN_ACTIVE after all resets");
      reg_expect(MAG_MIN, 'h0010, "MAG_MIN after all resets");
      expect_steady = 1'b1;

      // rst_core_n alone in traffic, with a request in its first cycle after
      write_set(sets[1]);
      commit_shadow("commit before the core reset");
      reg_write_word(TONE, 1003);
      wait_cycles($urandom_range(0, 40));
      expect_steady = 1'b0;
      #(random_between(0.0, period));
      assert_reset(CORE);
      #(0.1);
      if (dsp_valid) fail("dsp_valid high at once after rst_core_n");
      forbid_valid = 1'b1;
      forbid_reason = "while rst_core_n is low";
      #(minimum_length(CORE) - 0.1);
      @(posedge clk_reg);
      #(random_between(1.0, 15.0));
      reg_addr = 10'(lane_address(9, GAIN_ACTIVE));
      reg_write = 1'b0;
      host_preset = 1'b1;
      wait_until(last_reg_rise + REG_PERIOD - 0.5);
      release_reset(CORE);
      forbid_valid = 1'b0;
      reg_read_word(lane_address(9, GAIN_ACTIVE), data);
      if (data != 'h8000) fail($sformatf("GAIN_ACTIVE after rst_core_n reads %h", data));
      if (acknowledge_time <= reset_release_time[CORE]) fail("request acknowledged before the core left reset");
      reg_expect(TONE, 0, "TONE after rst_core_n");
      reg_expect(lane_address(9, GAIN), 'h8000, "GAIN after rst_core_n");
      wait_valid(300, "rst_core_n alone");
      expect_steady = 1'b1;

      // rst_adc_n alone in traffic at its minimum length, three times
      write_set(sets[1]);
      commit_shadow("commit before the converter resets");
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        reg_read_word(SLIP_COUNT, slips);
        wait_cycles($urandom_range(20, 90));
        expect_steady = 1'b0;
        #(random_between(0.0, period));
        assert_reset(ADC);
        fork
          begin
            expect_low_at(reset_assert_time[ADC] + 4.0 * period, "rst_adc_n");
            forbid_valid = 1'b1;
            forbid_reason = "while rst_adc_n is low";
          end
          begin
            #(minimum_length(ADC));
            release_reset(ADC);
          end
        join
        forbid_valid = 1'b0;
        wait_valid(300, "rst_adc_n alone");
        expect_steady = 1'b1;
        reg_expect(SLIP_COUNT, slips + 1, "SLIP_COUNT after rst_adc_n");
      end
      for (int q = 0; q < 4; q++)
        reg_expect(quad_address(q, FRAME_ERRORS), 0, "FRAME_ERRORS after rst_adc_n");
      reg_expect(lane_address(6, OFFSET_ACTIVE), field_of(sets[1], 6, OFFSET), "OFFSET_ACTIVE after rst_adc_n");

      // counters keep their values through a long rst_adc_n, and ALIGNED falls meanwhile
      for (int index = 0; index < 8; index++)
        reg_read_word(lane_address(index / 2, index % 2 ? OVER_RANGE : PARITY_ERRORS), counts[index]);
      expect_steady = 1'b0;
      assert_reset(ADC);
      #(400.0);
      reg_expect(STATUS, 0, "STATUS while rst_adc_n is low", ALIGNED);
      release_reset(ADC);
      wait_valid(300, "a long rst_adc_n");
      expect_steady = 1'b1;
      for (int index = 0; index < 8; index++) begin
        reg_read_word(lane_address(index / 2, index % 2 ? OVER_RANGE : PARITY_ERRORS), data);
        if (data < counts[index])
          fail($sformatf("counter %0d of sub-ADC %0d fell from %0d to %0d through rst_adc_n", index % 2 ? OVER_RANGE : PARITY_ERRORS,
                         index / 2, counts[index], data));
      end

      // rst_reg_n alone in traffic; the datapath runs on
      write_shadow(3, SKEW, 'h0123);
      for (int step = 0; step < 16; step++)
        reg_reset_in_transfer(step);

      // rst_core_n swept over the cycles of a transfer
      expect_steady = 1'b0;
      for (int step = 0; step < 72; step++)
        core_reset_in_transfer(step, 1'b1);
      for (int step = 0; step < 72; step += 5)
        core_reset_in_transfer(step, 1'b0);

      // a request that starts while the core is held in reset
      assert_reset(CORE);
      fork
        reg_read_word(ID, data);
        begin #(300.0); release_reset(CORE); end
      join
      if (data != 'h5C16 || acknowledge_time <= reset_release_time[CORE])
        fail($sformatf("request during rst_core_n: ID %h acknowledged at %0.1f ns, core released at %0.1f ns",
                       data, acknowledge_time, reset_release_time[CORE]));
      wait_valid(300, "the core reset sweep");
      expect_steady = 1'b1;
      wait_cycles(100);
    endtask

    static task automatic test_registers();
      int data;
      real clear_early [32];
      real clear_late [32];
      int unmapped [24];
      random_phases();
      bring_up(STREAM);
      expect_steady = 1'b1;

      // identifier and reset values
      reg_expect(ID, 'h5C16, "ID");
      reg_write_word(ID, 'hFFFF);
      reg_expect(ID, 'h5C16, "ID after a write");
      reg_expect(CONTROL, 0, "CONTROL");
      reg_expect(STATUS, ALIGNED, "STATUS");
      reg_expect(CAL_CAUSE, 0, "CAL_CAUSE");
      reg_expect(TONE, 0, "TONE");
      reg_expect(MAG_MIN, 'h0010, "MAG_MIN");
      reg_expect(COMMIT, 0, "COMMIT");
      reg_expect(SLIP_COUNT, 0, "SLIP_COUNT");
      for (int q = 0; q < 4; q++) begin
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED, "BUFFER_STATUS", 'hFE0F);
        reg_expect(quad_address(q, FRAME_ERRORS), 0, "FRAME_ERRORS");
      end
      for (int lane = 0; lane < 16; lane++) begin
        reg_expect(lane_address(lane, OFFSET), 0, "OFFSET");
        reg_expect(lane_address(lane, GAIN), 'h8000, "GAIN");
        reg_expect(lane_address(lane, SKEW), 0, "SKEW");
        reg_expect(lane_address(lane, OFFSET_ACTIVE), 0, "OFFSET_ACTIVE");
        reg_expect(lane_address(lane, GAIN_ACTIVE), 'h8000, "GAIN_ACTIVE");
        reg_expect(lane_address(lane, SKEW_ACTIVE), 0, "SKEW_ACTIVE");
      end

      // read-write fields and their widths
      reg_write_word(TONE, 'hFFFF);
      reg_expect(TONE, 'h1FFF, "TONE after writing ones");
      reg_write_word(MAG_MIN, 'hA5C3);
      reg_expect(MAG_MIN, 'hA5C3, "MAG_MIN");
      reg_write_word(MAG_MIN, 'h0010);
      reg_write_word(STATUS, 'hFFFF);
      reg_expect(STATUS, ALIGNED, "STATUS after writing ones");
      reg_write_word(CAL_CAUSE, 'hFFFF);
      reg_expect(CAL_CAUSE, 0, "CAL_CAUSE after a write");

      // a refused tone sets sticky CAL_FAIL, cleared only by writing 1
      reg_write_word(TONE, 'h2100);
      reg_write_word(CONTROL, 1);
      wait_cycles(60);
      reg_expect(STATUS, ALIGNED | CAL_FAIL, "STATUS after a refused tone");
      reg_expect(CAL_CAUSE, 'h01, "CAL_CAUSE after a refused tone");
      reg_expect(CONTROL, 0, "CONTROL after CAL_START");
      reg_write_word(STATUS, ~CAL_FAIL & 'hFFFF);
      reg_expect(STATUS, ALIGNED | CAL_FAIL, "STATUS after writing 0 to CAL_FAIL");
      reg_write_word(STATUS, CAL_FAIL);
      reg_expect(STATUS, ALIGNED, "STATUS after clearing CAL_FAIL");
      reg_expect(CAL_CAUSE, 'h01, "CAL_CAUSE after clearing CAL_FAIL");
      reg_write_word(TONE, 0);

      // read-only coefficients and counters
      for (int lane = 0; lane < 16; lane += 5) begin
        reg_write_word(lane_address(lane, OFFSET_ACTIVE), 'h1111);
        reg_write_word(lane_address(lane, GAIN_ACTIVE), 'h2222);
        reg_write_word(lane_address(lane, SKEW_ACTIVE), 'h3333);
      end
      for (int q = 0; q < 4; q++) begin
        reg_write_word(quad_address(q, BUFFER_STATUS), READY | RELEASED);
        reg_expect(quad_address(q, BUFFER_STATUS), READY | RELEASED, "BUFFER_STATUS after a write", 'hFE0F);
      end

      // unmapped addresses read 0, and a write to one changes nothing; an uncommitted
      // shadow value shows a commit made by an alias of COMMIT
      write_shadow(0, OFFSET, 'h0042);
      unmapped = '{'h008, 'h00C, 'h00D, 'h00E, 'h010, 'h07F, 'h080, 'h0FF, 'h122, 'h12F, 'h13F, 'h163, 'h1A2, 'h1E8,
                   'h1FF, 'h200, 'h201, 'h204, 'h206, 'h300, 'h301, 'h302, 'h320, 'h3FF};
      foreach (unmapped[index]) begin
        reg_write_word(unmapped[index], 'h7F7F);
        reg_expect(unmapped[index], 0, "an unmapped address");
      end
      reg_expect(STATUS, ALIGNED, "STATUS after writes to unmapped addresses");
      reg_expect(TONE, 0, "TONE after writes to unmapped addresses");
      reg_expect(MAG_MIN, 'h0010, "MAG_MIN after writes to unmapped addresses");
      reg_expect(lane_address(0, OFFSET), 'h0042, "OFFSET of sub-ADC 0 after writes to unmapped addresses");
      reg_expect(lane_address(0, GAIN), 'h8000, "GAIN of sub-ADC 0 after writes to unmapped addresses");
      reg_expect(lane_address(0, SKEW), 0, "SKEW of sub-ADC 0 after writes to unmapped addresses");
      for (int lane = 0; lane < 16; lane += 5) begin
        reg_expect(lane_address(lane, OFFSET_ACTIVE), 0, "OFFSET_ACTIVE after writes");
        reg_expect(lane_address(lane, GAIN_ACTIVE), 'h8000, "GAIN_ACTIVE after a write");
        reg_expect(lane_address(lane, SKEW_ACTIVE), 0, "SKEW_ACTIVE after a write");
      end

      // parity and over-range counters clear on a write
      clear_counters(clear_early, clear_late);
      wait_cycles(100);
      check_counters_since(clear_early, clear_late, "after clearing");

      // every shadow register holds what was written; COMMIT takes the set in one slot
      write_set(sets[1]);
      for (int lane = 0; lane < 16; lane++) begin
        reg_expect(lane_address(lane, OFFSET), field_of(sets[1], lane, OFFSET), "OFFSET");
        reg_expect(lane_address(lane, GAIN), field_of(sets[1], lane, GAIN), "GAIN");
        reg_expect(lane_address(lane, SKEW), field_of(sets[1], lane, SKEW), "SKEW");
      end
      commit_shadow("commit of coefficients.hex");

      // commits at every offset in the frame, each changing one lane and putting it back later
      for (int step = 0; step < 32; step++) begin
        int lane;
        int target;
        lane = step % 16;
        if (step < 16) begin
          write_shadow(lane, OFFSET, $urandom_range(0, 400) - 200);
          write_shadow(lane, GAIN, $urandom_range('h7000, 'h9000));
          write_shadow(lane, SKEW, $urandom_range(0, 8000) - 4000);
        end else begin
          for (int field = 0; field < 3; field++)
            write_shadow(lane, field, field_of(sets[1], lane, field));
        end
        target = (step * 7) % 32;
        while (slot_before % 32 != target)
          @(negedge clk_core);
        commit_shadow($sformatf("commit %0d", step));
        reg_expect(lane_address(lane, SKEW_ACTIVE), field_of(shadow, lane, SKEW), "SKEW_ACTIVE after a commit");
      end
      // clk_reg runs at almost exactly 5.5 core cycles, so the sweep above
      // lands on few offsets; pairs of commits at random times fill the rest
      begin
        bit offsets [32];
        int hit;
        int pairs;
        pairs = 0;
        hit = 0;
        while (hit < 32 && pairs < 96) begin
          int lane;
          lane = pairs % 16;
          for (int half = 0; half < 2; half++) begin
            for (int field = 0; field < 3; field++)
              write_shadow(lane, field, half == 0 ? $urandom_range(0, 400) - 200 + (field == GAIN ? 'h8000 : 0) : field_of(sets[1], lane, field));
            repeat ($urandom_range(0, 40))
              @(negedge clk_core);
            commit_shadow($sformatf("commit pair %0d", pairs));
          end
          pairs++;
          offsets = '{default: 1'b0};
          hit = 0;
          foreach (switch_slots[index])
            offsets[switch_slots[index] % 32] = 1'b1;
          foreach (offsets[index])
            hit += offsets[index];
        end
      end
      if (active_id != 1) fail("the set after the commit sweep is not coefficients.hex");
      begin
        bit offsets [32];
        int hit;
        hit = 0;
        foreach (switch_slots[index])
          offsets[switch_slots[index] % 32] = 1'b1;
        foreach (offsets[index])
          hit += offsets[index];
        $display("commits first took effect at %0d of the 32 slots of a frame", hit);
        if (hit < 32) fail($sformatf("commits reached only %0d slot offsets", hit));
      end

      // full-scale gains, offsets and skews
      write_set(sets[2]);
      commit_shadow("commit of coefficients_limits.hex");
      wait_cycles(1100);
      saturating_sets();
      write_set(sets[0]);
      commit_shadow("commit of the reset values");
    endtask

    // Lane 3 of every quad trims to -8192 for any sample, and its skewed neighbours carry that
    // value into their own outputs. Then offsets of 2500 either way put many outputs just inside
    // the 13-bit bounds, between 3584 and 4095 and between -4096 and -3585.
    static task automatic saturating_sets();
      coef_set_t set;
      set = sets[0];
      for (int lane = 0; lane < 16; lane++)
        if (lane % 4 == 3) begin
          set = with_field(set, lane, OFFSET, 'h1800);
          set = with_field(set, lane, GAIN, 'hFFFF);
        end else begin
          set = with_field(set, lane, SKEW, lane % 2 ? -3000 : 3000);
        end
      write_set(set);
      commit_shadow("commit of trims saturated at -8192");
      wait_cycles(600);
      for (int flip = 0; flip < 2; flip++) begin
        set = sets[0];
        for (int lane = 0; lane < 16; lane++)
          set = with_field(set, lane, OFFSET, (lane + flip) % 2 ? 2500 : -2500);
        write_set(set);
        commit_shadow($sformatf("commit of offsets near the output bounds, %0d", flip));
        wait_cycles(600);
      end
    endtask

    static task automatic poll_status(int mask, int cycles, string what, output int status);
      int waited;
      waited = 0;
      status = 0;
      while (waited < cycles) begin
        reg_read_word(STATUS, status);
        if ((status & mask) != 0) return;
        wait_cycles(200);
        waited += 260;
      end
      fail($sformatf("%s: STATUS %h after %0d cycles", what, status, waited));
    endtask


    static task automatic test_calibration();
      int status;
      int data;
      real start_early;
      real start_late;
      real done_time;
      coef_set_t shadow_seen;
      coef_set_t active_seen;
      int row;
      int rows [$];
      random_phases();
      bring_up(TONE_SOURCE);
      expect_steady = 1'b1;

      // an uncommitted shadow value that a host commit would expose
      write_shadow(7, GAIN, 'h9000);
      reg_write_word(TONE, 1003);
      start_hold();
      reg_write_word(CONTROL, 1);
      start_early = request_time;
      start_late = acknowledge_time;

      // requests that meet a running calibration
      reg_expect(STATUS, ALIGNED | CAL_BUSY, "STATUS after CAL_START");
      reg_write_word(lane_address(4, OFFSET), 'h1234);
      reg_write_word(COMMIT, 1);
      reg_expect(STATUS, ALIGNED | CAL_BUSY | HOST_DROPPED, "STATUS after host writes during calibration");
      reg_write_word(CONTROL, 1);
      reg_expect(lane_address(4, OFFSET_ACTIVE), 0, "OFFSET_ACTIVE during calibration");
      reg_expect(lane_address(7, GAIN_ACTIVE), 'h8000, "GAIN_ACTIVE during calibration");
      reg_write_word(lane_address(3, OVER_RANGE), 0);
      reg_expect(lane_address(3, PARITY_ERRORS), 0, "PARITY_ERRORS of a clean tone");

      // the capture starts at the first frame read after CAL_START: any frame whose read may
      // overlap the request, or else the first one after it
      begin
        bit later_found;
        later_found = 1'b0;
        for (int slot = 32; slot <= slot_before; slot += 32)
          if (put_slot[slot % RING] == slot) begin
            real read_first;
            real read_last;
            read_first = put_time[slot % RING] - 14.0 * period;
            read_last = put_time[slot % RING] - 8.0 * period;
            if (read_last >= start_early && read_first <= start_late + 4.0 * period)
              rows.push_back((slot % 512) / 32);
            else if (read_first > start_late + 4.0 * period && !later_found) begin
              rows.push_back((slot % 512) / 32);
              later_found = 1'b1;
            end
          end
      end

      poll_status(CAL_DONE | CAL_FAIL, 26000, "calibration", status);
      done_time = $realtime;
      if (status != (ALIGNED | CAL_DONE | HOST_DROPPED))
        fail($sformatf("STATUS at the end of calibration is %h", status));
      reg_expect(CAL_CAUSE, 0, "CAL_CAUSE after a good calibration");
      read_sets(shadow_seen, active_seen);

      // the capture starts at one of 16 frame-aligned slots of the tone
      row = -1;
      for (int index = 0; index < 16; index++)
        if (shadow_seen == tone_rows[index]) row = index;
      if (row < 0) begin
        fail("the shadow sets after calibration match no row of tone_expected.hex");
        for (int lane = 0; lane < 16; lane++)
          $display("  sub-ADC %0d: %h %h %h, row 0 %h %h %h", lane, field_of(shadow_seen, lane, 0), field_of(shadow_seen, lane, 1),
                   field_of(shadow_seen, lane, 2), field_of(tone_rows[0], lane, 0), field_of(tone_rows[0], lane, 1), field_of(tone_rows[0], lane, 2));
      end
      if (active_seen != shadow_seen)
        fail("the active sets after calibration differ from the shadow sets");
      $display("CAL_START performed between %0.1f and %0.1f ns, capture from row %0d of the tone, expected one of %p",
               start_early, start_late, row, rows);
      // rows of equal content are indistinguishable, so any listed row that
      // holds the same sets is a match
      if (row >= 0) begin
        bit listed;
        listed = 1'b0;
        foreach (rows[index])
          if (shadow_seen == tone_rows[rows[index]]) listed = 1'b1;
        if (!listed)
          fail($sformatf("calibration captured from row %0d of the tone, expected one of %p", row, rows));
      end

      shadow = shadow_seen;
      place_switch(active_id, set_id(active_seen), start_early, done_time, "commit by the estimator");

      reg_write_word(STATUS, CAL_DONE | HOST_DROPPED);
      reg_expect(STATUS, ALIGNED, "STATUS after clearing CAL_DONE and HOST_DROPPED");
      wait_cycles(300);
    endtask

    // shadow writes that follow a commit as closely as the port allows must never reach the active set
    static task automatic test_commit_window();
      int status;
      int data;
      int start_slot;
      real start_early;
      real done_time;
      coef_set_t shadow_seen;
      coef_set_t active_seen;
      int row;
      random_phases();

      // a commit before the first release, then a skew written into the next set
      rst_core_n = 1'b1;
      rst_adc_n = 1'b1;
      rst_reg_n = 1'b1;
      #1;
      assert_reset(CORE);
      assert_reset(ADC);
      assert_reset(REG);
      start_clocks(STREAM);
      #10;
      judging = 1'b1;
      #(random_between(100.0, 250.0));
      release_reset(CORE);
      release_reset(REG);
      host_abort = 1'b0;
      write_set(sets[1]);
      reg_write_word(COMMIT, $urandom_range(0, 'hFFFF));
      active_id = 1;
      write_shadow(2, SKEW, field_of(sets[2], 2, SKEW));
      reg_expect(lane_address(2, SKEW_ACTIVE), field_of(sets[1], 2, SKEW), "SKEW_ACTIVE of sub-ADC 2 before the release");
      release_reset(ADC);
      wait_valid(300, "the first release");
      expect_steady = 1'b1;
      wait_cycles(200);

      // in traffic, each commit followed at once by a write to the skew of sub-ADC 2
      for (int step = 0; step < 12; step++) begin
        int new_id;
        real earliest;
        real latest;
        for (int lane = 1; lane < 4; lane++)
          for (int field = 0; field < 3; field++)
            write_shadow(lane, field, field_of(sets[1 + step % 2], lane, field));
        new_id = set_id(shadow);
        repeat ($urandom_range(0, 31))
          @(negedge clk_core);
        start_hold();
        reg_write_word(COMMIT, $urandom_range(0, 'hFFFF));
        earliest = request_time;
        latest = acknowledge_time;
        write_shadow(2, SKEW, $urandom_range(0, 8000) - 4000);
        wait_cycles(8);
        place_switch(active_id, new_id, earliest, latest, $sformatf("commit %0d followed by a skew write", step));
        reg_expect(lane_address(2, SKEW_ACTIVE), field_of(sets[new_id], 2, SKEW), "SKEW_ACTIVE of sub-ADC 2 after a commit and a later write");
      end

      // the estimator's commit, with host writes to the skew of sub-ADC 2 until CAL_BUSY reads low
      start_slot = add_source(TONE_SOURCE, 512);
      wait (slot_before > start_slot + 40);
      reg_write_word(TONE, 1003);
      start_hold();
      reg_write_word(CONTROL, 1);
      start_early = request_time;
      do begin
        reg_write_word(lane_address(2, SKEW), 'h0777);
        reg_read_word(STATUS, status);
        if ((status & (CAL_BUSY | HOST_DROPPED)) == CAL_BUSY)
          fail($sformatf("STATUS %h after a skew write during calibration, HOST_DROPPED not set", status));
      end while ((status & CAL_BUSY) != 0);
      done_time = $realtime;
      if ((status & (CAL_DONE | CAL_FAIL)) != CAL_DONE)
        fail($sformatf("STATUS %h at the end of calibration", status));
      read_sets(shadow_seen, active_seen);

      // The last write can be performed in a cycle on either side of the fall of CAL_BUSY,
      // so it is dropped or reaches the shadow set. The active set never takes it.
      row = -1;
      for (int index = 0; index < 16; index++)
        if (active_seen == tone_rows[index]
            && (shadow_seen == tone_rows[index] || shadow_seen == with_field(tone_rows[index], 2, SKEW, 'h0777)))
          row = index;
      if (row < 0)
        fail("after calibration the active sets are not one row of tone_expected.hex, or the shadow sets are not that row with or without the host's skew of sub-ADC 2");
      else
        $display("skew write just before CAL_BUSY read low was %0s", shadow_seen == active_seen ? "dropped" : "performed");
      shadow = shadow_seen;
      place_switch(active_id, set_id(active_seen), start_early, done_time, "commit by the estimator");
      reg_write_word(STATUS, CAL_DONE | HOST_DROPPED);

      // once CAL_BUSY reads low, a skew write is performed and stays in the shadow set
      write_shadow(2, SKEW, 'h0777);
      reg_expect(STATUS, ALIGNED, "STATUS after a skew write that follows the calibration");
      reg_expect(lane_address(2, SKEW), 'h0777, "SKEW of sub-ADC 2 after the calibration");
      reg_expect(lane_address(2, SKEW_ACTIVE), field_of(active_seen, 2, SKEW), "SKEW_ACTIVE of sub-ADC 2 after the calibration");
      wait_cycles(200);
    endtask

    // a calibration that fails on one sub-ADC leaves both sets as they were, so a later commit
    // changes only what the host wrote
    static task automatic test_cal_reject();
      int status;
      int start_slot;
      coef_set_t expected;
      random_phases();
      bring_up(TONE_SOURCE);
      expect_steady = 1'b1;
      write_set(sets[1]);
      commit_shadow("commit of coefficients.hex");

      // sub-ADC 9 sees the tone 24 dB down, below a raised MAG_MIN
      start_slot = add_source(WEAK_TONE, 512);
      wait (slot_before > start_slot + 40);
      reg_write_word(MAG_MIN, 2000);
      reg_write_word(TONE, 1003);
      reg_write_word(CONTROL, 1);
      poll_status(CAL_DONE | CAL_FAIL, 26000, "calibration with a weak sub-ADC 9", status);
      if (status != (ALIGNED | CAL_FAIL))
        fail($sformatf("STATUS %h after calibration with a weak sub-ADC 9", status));
      reg_expect(CAL_CAUSE, 'h04, "CAL_CAUSE after calibration with a weak sub-ADC 9");
      reg_write_word(STATUS, CAL_FAIL);
      expect_sets(sets[1], sets[1], "after calibration with a weak sub-ADC 9");

      write_shadow(2, OFFSET, 'h0021);
      expected = shadow;
      commit_shadow("commit of a new offset of sub-ADC 2");
      expect_sets(expected, expected, "after the commit of a new offset of sub-ADC 2");
      wait_cycles(200);
    endtask

    static task automatic calibration_refused(int tone);
      int status;
      reg_write_word(TONE, tone);
      reg_write_word(CONTROL, 1);
      poll_status(CAL_FAIL, 2000, $sformatf("tone %0d", tone), status);
      if ((status & (CAL_BUSY | CAL_DONE)) != 0)
        fail($sformatf("STATUS %h after tone %0d was refused", status, tone));
      reg_expect(CAL_CAUSE, 'h01, $sformatf("CAL_CAUSE after tone %0d", tone));
      reg_write_word(STATUS, CAL_FAIL);
    endtask

    static task automatic test_cal_guards();
      int status;
      int start_slot;
      coef_set_t modified;
      random_phases();
      bring_up(TONE_SOURCE);
      expect_steady = 1'b1;

      // an active set, and a different shadow set, that no failed calibration may touch
      write_set(sets[1]);
      commit_shadow("commit of coefficients.hex");
      write_shadow(0, OFFSET, 'h0055);
      write_shadow(5, GAIN, 'h8123);
      write_shadow(10, SKEW, 'hF00F);
      write_shadow(15, OFFSET, 'hFF80);
      modified = shadow;

      calibration_refused(256);
      calibration_refused(512);
      calibration_refused(0);
      calibration_refused('h1F00);
      reg_expect(lane_address(5, GAIN), 'h8123, "GAIN after refused tones");

      // no tone: the magnitude check fails
      start_slot = add_source(NO_TONE, 512);
      wait (slot_before > start_slot + 40);
      reg_write_word(TONE, 5003);
      reg_write_word(CONTROL, 1);
      reg_expect(CAL_CAUSE, 0, "CAL_CAUSE after CAL_START");
      poll_status(CAL_DONE | CAL_FAIL, 26000, "calibration without a tone", status);
      if (status != (ALIGNED | CAL_FAIL))
        fail($sformatf("STATUS %h after calibration without a tone", status));
      reg_expect(CAL_CAUSE, 'h04, "CAL_CAUSE after calibration without a tone");
      reg_write_word(STATUS, CAL_FAIL);
      expect_sets(modified, sets[1], "after calibration without a tone");

      // a slip during the capture
      start_slot = add_source(TONE_SOURCE, 512);
      wait (slot_before > start_slot + 40);
      reg_write_word(TONE, 1003);
      expect_steady = 1'b0;
      reg_write_word(CONTROL, 1);
      wait_cycles(100);
      fwd_step[2] = 0.150;
      fwd_target[2] = fwd_offset[2] - 2.3 * period;
      poll_status(CAL_DONE | CAL_FAIL, 26000, "calibration with a slip", status);
      if ((status & (CAL_DONE | CAL_FAIL | CAL_BUSY)) != CAL_FAIL)
        fail($sformatf("STATUS %h after a slip during the capture", status));
      reg_expect(CAL_CAUSE, 'h02, "CAL_CAUSE after a slip during the capture");
      wait_valid(300, "the slip during the capture");
      expect_steady = 1'b1;
      expect_sets(modified, sets[1], "after a slip during the capture");
    endtask

  endclass

  // clocks

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    begin
      real moment;
      moment = core_start;
      forever begin
        bench::wait_until(moment);
        clk_core = 1'b1;
        last_core_rise = moment;
        moment += period / 2.0;
        bench::wait_until(moment);
        clk_core = 1'b0;
        moment += period / 2.0;
      end
    end
  end

  initial begin
    clk_reg = 1'b0;
    wait (clocks_on);
    begin
      real moment;
      moment = core_start + bench::random_between(0.0, REG_PERIOD);
      forever begin
        bench::wait_until(moment);
        clk_reg = 1'b1;
        last_reg_rise = moment;
        moment += REG_PERIOD / 2.0;
        bench::wait_until(moment);
        clk_reg = 1'b0;
        moment += REG_PERIOD / 2.0;
      end
    end
  end

  // converter quads: each bit is valid 1.3 ns either side of its edge and random elsewhere

  for (genvar q = 0; q < 4; q++) begin : converter
    initial begin
      fwd_clk[q] = 1'b0;
      adc_frame[q] = 1'b0;
      adc_data[q] = '0;
      wait (fwd_enable);
      begin
        real rise;
        real fall;
        real next;
        real cycle;
        real adjust;
        real jitter;
        real first_change;
        real second_change;
        int slot;
        slot_t word;
        slot = 0;
        rise = fwd_start + fwd_offset[q];
        word = bench::source_slot(0);
        bench::wait_until(rise - WINDOW - 0.5);
        adc_data[q] = bench::rising_half(word, q);
        adc_frame[q] = bench::marker(q, 0);
        forever begin
          // alternating jitter of both edges: odd slots late, even slots early
          jitter = slot % 2 == 1 ? fwd_jitter[q] : -fwd_jitter[q];
          bench::wait_until(rise + jitter);
          converter_slot[q] = slot;
          if (fwd_hold[q] && slot >= resume_slot[q]) begin
            fwd_hold[q] = 1'b0;
            resume_slot[q] = 1 << 30;
          end

          // a held clock keeps its converter running, but the slot never reaches the pins
          if (!fwd_hold[q]) begin
            fwd_clk[q] = 1'b1;
            rise_time[q][slot % RING] = $realtime;
            rise_slot[q][slot % RING] = slot;
            rise_offset[q][slot % RING] = fwd_offset[q];
            slot_latest[q] = slot;
          end

          adjust = fwd_target[q] - fwd_offset[q];
          if (adjust > fwd_step[q]) adjust = fwd_step[q];
          if (adjust < -fwd_step[q]) adjust = -fwd_step[q];
          cycle = period + adjust;
          fwd_offset[q] += adjust;
          fall = rise + fwd_duty[q] * cycle;
          next = rise + cycle;

          first_change = bench::random_between(rise + WINDOW, fall - WINDOW);
          second_change = bench::random_between(first_change, fall - WINDOW);
          bench::wait_until(first_change);
          adc_data[q] = 28'($urandom);
          adc_frame[q] = 1'($urandom);
          bench::wait_until(second_change);
          adc_data[q] = fwd_garbage ? 28'($urandom) : bench::falling_half(word, q);
          bench::wait_until(fall + jitter);
          // a clock held high stays high from its last rising edge
          if (!(fwd_hold[q] && fwd_hold_high[q]))
            fwd_clk[q] = 1'b0;

          first_change = bench::random_between(fall + WINDOW, next - WINDOW);
          second_change = bench::random_between(first_change, next - WINDOW);
          bench::wait_until(first_change);
          adc_data[q] = 28'($urandom);
          adc_frame[q] = 1'($urandom);
          slot++;
          word = bench::source_slot(slot);
          bench::wait_until(second_change);
          adc_data[q] = fwd_garbage ? 28'($urandom) : bench::rising_half(word, q);
          adc_frame[q] = fwd_garbage ? 1'($urandom) : bench::marker(q, slot);
          rise = next;
        end
      end
    end
  end

  // output monitor, sampled mid-cycle; the word was put on dsp_data by the last rising edge

  always @(negedge clk_core)
    if (judging)
      bench::observe_core();

  // register port protocol, sampled mid-cycle

  always @(negedge clk_reg) begin
    if (judging) begin
      if (!rst_reg_n && reg_ack)
        bench::fail("reg_ack high while rst_reg_n is low");
      if (!reg_ack && reg_rdata != 16'h0000)
        bench::fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      if (!reg_reset_seen) begin
        if (reg_ack && !reg_ack_before && !reg_req_before)
          bench::fail("reg_ack rose with no request");
        if (!reg_ack && reg_ack_before && reg_req_before)
          bench::fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_before && reg_rdata != reg_rdata_before)
          bench::fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_reset_seen = !rst_reg_n;
    reg_req_before = reg_req;
    reg_ack_before = reg_ack;
    reg_rdata_before = reg_rdata;
  end

  // run control

  initial begin
    real limit;
    int seed;
    errors = 0;
    word_errors = 0;
    words_checked = 0;
    clocks_on = 1'b0;
    fwd_enable = 1'b0;
    fwd_garbage = 1'b0;
    judging = 1'b0;
    valid_before = 1'b0;
    slot_before = 0;
    core_cycles = 0;
    valid_rises = 0;
    valid_falls = 0;
    last_core_rise = 0.0;
    last_reg_rise = 0.0;
    run_first_slot = 0;
    expect_steady = 1'b0;
    judge_words = 1'b1;
    forbid_valid = 1'b0;
    forbid_reason = "";
    drift_guard = 1'b0;
    latency_max = 0.0;
    valid_count = 0;
    holding = 1'b0;
    host_abort = 1'b0;
    host_preset = 1'b0;
    request_time = 0.0;
    acknowledge_time = 0.0;
    reg_req_before = 1'b0;
    reg_ack_before = 1'b0;
    reg_rdata_before = '0;
    reg_reset_seen = 1'b1;
    frame_shift = 0;
    frame_shift_before = 0;
    frame_shift_slot = 1 << 30;
    for (int q = 0; q < 4; q++) begin
      fwd_core_edge[q] = EDGE_FREE;
      fwd_hold[q] = 1'b0;
      fwd_hold_high[q] = 1'b0;
      fwd_jitter[q] = 0.0;
      resume_slot[q] = 1 << 30;
      converter_slot[q] = 0;
      marker_fault[q] = MARKER_GOOD;
      marker_slot[q] = 0;
      slot_latest[q] = -1;
      latency_quad_min[q] = 1.0e9;
      latency_quad_max[q] = 0.0;
      run_offset[q] = 0.0;
      for (int index = 0; index < RING; index++) begin
        rise_slot[q][index] = -1;
        rise_time[q][index] = 0.0;
        rise_offset[q][index] = 0.0;
      end
    end
    for (int index = 0; index < RING; index++) begin
      put_slot[index] = -1;
      put_time[index] = 0.0;
    end
    for (int which = 0; which < 3; which++) begin
      reset_assert_time[which] = 0.0;
      reset_release_time[which] = 0.0;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period)) period = 7.2727;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, clk_core period %0.4f ns", test_name, period);

    bench::load_vectors();
    bench::check_model();

    case (test_name)
      "workload": limit = 100.0e3;
      "phases": limit = 60.0e3;
      "slip": limit = 100.0e3;
      "frame": limit = 800.0e3;
      "resets": limit = 900.0e3;
      "registers": limit = 900.0e3;
      "calibration": limit = 400.0e3;
      "cal_guards": limit = 600.0e3;
      "clock_stop": limit = 150.0e3;
      "core_reset_frame": limit = 400.0e3;
      "commit_window": limit = 600.0e3;
      "cal_reject": limit = 600.0e3;
      default: limit = 1.0;
    endcase
    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog: test %s still running at %0.1f us", test_name, $realtime / 1000.0);
        $finish;
      end
    join_none

    case (test_name)
      "workload": bench::test_workload();
      "phases": bench::test_phases();
      "slip": bench::test_slip();
      "frame": bench::test_frame();
      "resets": bench::test_resets();
      "registers": bench::test_registers();
      "calibration": bench::test_calibration();
      "cal_guards": bench::test_cal_guards();
      "clock_stop": bench::test_clock_stop();
      "core_reset_frame": bench::test_core_reset_frame();
      "commit_window": bench::test_commit_window();
      "cal_reject": bench::test_cal_reject();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase

    @(negedge clk_core);
    if (valid_count > 0) begin
      $display("FIGURE latency_cycles %0d", int'($ceil(latency_max - 1.0e-6)));
      for (int q = 0; q < 4; q++)
        $display("latency of quad %0d from its own pin edge: %0.2f to %0.2f core cycles", q, latency_quad_min[q], latency_quad_max[q]);
    end
    $display("%0d words checked, %0d rises and %0d falls of dsp_valid, %0d core cycles, largest latency %0.2f cycles",
             words_checked, valid_rises, valid_falls, core_cycles, latency_max);
    if (words_checked < 1000)
      bench::fail($sformatf("only %0d words checked", words_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
