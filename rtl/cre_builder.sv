// Table builder

module cre_builder
  import cre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         early_reset,
  input  logic         scan_en,
  // CDF stream
  input  logic         cdf_tvalid,
  output logic         cdf_tready,
  input  logic [63:0]  cdf_tdata,
  input  logic         cdf_tlast,
  // master store
  output logic         master_ce,
  output logic         master_we,
  output logic [7:0]   master_address,
  output logic [191:0] master_write_data,
  input  logic [71:0]  mark_read_data,
  output logic         master_busy,
  output logic         master_complete,
  output logic         master_epoch,
  output logic         tables_ready,
  // epochs
  output logic         epoch_advance,
  output logic         epoch_parity,
  // candidates
  input  logic         reload_pending,
  input  logic         cand_issue,
  input  logic [3:0]   waiting_total,
  input  logic         old_epoch_waiting,
  // hold rule, status and errors
  output logic         snapshot_open_next,
  output logic         snapshot_busy,
  output logic         cdf_short_error,
  output logic         cdf_long_error
);

  typedef enum logic [3:0] {
    MARK_READ,
    MARK_CHECK,
    IDLE,
    WAIT_START,
    CONVERT,
    DRAIN,
    MARK_WRITE,
    FINISH,
    DROP
  } state_t;

  typedef enum logic [2:0] {
    SECTION_BASE,
    SECTION_EOB_BASE,
    SECTION_EOB_EXTRA,
    SECTION_RANGE,
    SECTION_EOB_PT,
    SECTION_DC_SIGN,
    SECTION_DONE
  } section_t;

  localparam logic [8:0] FINAL_BEAT = 9'(SNAPSHOT_BEATS - 1);
  localparam int ROW_BITS = COSTS_PER_ROW * COST_BITS;

  state_t state;
  state_t state_next;

  // Take a beat into the beat register
  logic        cdf_tready_q;
  logic        cdf_accept;
  logic [63:0] beat_data;
  logic        beat_tlast;
  logic [8:0]  beat_index;
  logic        beat_new;
  logic        beat_valid;
  logic [1:0]  beat_field;
  logic        beat_final;
  logic        beat_last_field;
  logic        consume;
  logic        final_value;

  logic        drop_pending;
  logic        opening;

  assign cdf_tready = cdf_tready_q & ~early_reset;
  assign cdf_accept = cdf_tvalid & cdf_tready;

  // A beat taken while idle, or in the cycle that writes the complete mark with
  // nothing to drop, is the first beat of a snapshot
  assign opening = state == IDLE || (state == FINISH && !drop_pending);

  always_ff @(posedge clk) begin
    if (cdf_accept) begin
      beat_data <= cdf_tdata;
      beat_tlast <= cdf_tlast;
      beat_index <= opening ? 9'd0 : beat_index + 9'd1;
    end
  end

  assign beat_final = beat_tlast || beat_index == FINAL_BEAT;
  assign beat_last_field = beat_field == 2'd3 || (beat_index == FINAL_BEAT && beat_field == 2'd1);
  assign consume = state == CONVERT && beat_valid;
  assign final_value = consume && beat_last_field && beat_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_new <= 1'b0;
      beat_valid <= 1'b0;
      beat_field <= '0;
    end else begin
      beat_new <= cdf_accept;
      if (cdf_accept && state != DROP) begin
        beat_valid <= 1'b1;
        beat_field <= '0;
      end else if (consume) begin
        beat_field <= beat_field + 2'd1;
        if (beat_last_field) begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

  // Mark the first and the final beat of a snapshot
  logic first_beat;
  logic snapshot_final;
  logic snapshot_active;
  logic open_known;

  assign first_beat = beat_new && state == IDLE;
  assign snapshot_final = beat_new && state != DROP && beat_final;
  assign open_known = (snapshot_active || first_beat) && !snapshot_final;

  // A first beat accepted at this edge opens a snapshot for the header
  // accepted at the next edge, so the port handshake goes straight to the
  // hold rule
  assign snapshot_open_next = open_known || (cdf_accept && opening);

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_active <= 1'b0;
      epoch_parity <= 1'b0;
      epoch_advance <= 1'b0;
      cdf_short_error <= 1'b0;
      cdf_long_error <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      snapshot_active <= open_known;
      epoch_advance <= snapshot_final;
      cdf_short_error <= snapshot_final && beat_tlast && beat_index != FINAL_BEAT;
      cdf_long_error <= snapshot_final && !beat_tlast;
      if (snapshot_final) begin
        epoch_parity <= ~epoch_parity;
      end
      if (snapshot_final && !beat_tlast) begin
        drop_pending <= 1'b1;
      end else if (state == FINISH) begin
        drop_pending <= 1'b0;
      end
    end
  end

  // Wait for every candidate accepted up to the first beat to issue
  logic [3:0] wait_count;
  logic       start;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (first_beat) begin
      wait_count <= waiting_total - 4'(cand_issue);
    end else if (cand_issue && wait_count != 4'd0) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  assign start = state == WAIT_START && wait_count == 4'd0 && !reload_pending;

  // Walk the snapshot layout
  section_t   section;
  logic [3:0] group;
  logic [4:0] context_index;
  logic [3:0] value_index;
  logic [3:0] values_per_context;
  logic [4:0] contexts_per_section;
  logic [2:0] eob_pt_class;
  logic       last_value;
  logic       last_context;
  logic       section_end;
  logic       flush;

  assign eob_pt_class = (group >= 4'd7) ? 3'(group - 4'd7) : group[2:0];

  always_comb begin
    case (section)
      SECTION_BASE: begin
        values_per_context = 4'd3;
        contexts_per_section = 5'(BASE_CONTEXTS);
      end
      SECTION_EOB_BASE: begin
        values_per_context = 4'd2;
        contexts_per_section = 5'(EOB_BASE_CONTEXTS);
      end
      SECTION_EOB_EXTRA: begin
        values_per_context = 4'd1;
        contexts_per_section = 5'(EOB_EXTRA_CONTEXTS);
      end
      SECTION_RANGE: begin
        values_per_context = 4'd3;
        contexts_per_section = 5'(RANGE_CONTEXTS);
      end
      SECTION_EOB_PT: begin
        values_per_context = 4'(eob_pt_class) + 4'd4;
        contexts_per_section = 5'd1;
      end
      default: begin
        values_per_context = 4'd1;
        contexts_per_section = 5'(DC_SIGN_CONTEXTS);
      end
    endcase
  end

  assign last_value = value_index == values_per_context - 4'd1;
  assign last_context = context_index == contexts_per_section - 5'd1;
  assign section_end = last_value && last_context;
  assign flush = section_end && section != SECTION_BASE && section != SECTION_EOB_BASE;

  always_ff @(posedge clk) begin
    if (rst || state == WAIT_START) begin
      section <= SECTION_BASE;
      group <= '0;
      context_index <= '0;
      value_index <= '0;
    end else if (consume) begin
      if (!last_value) begin
        value_index <= value_index + 4'd1;
      end else if (!last_context) begin
        value_index <= '0;
        context_index <= context_index + 5'd1;
      end else begin
        value_index <= '0;
        context_index <= '0;
        case (section)
          SECTION_BASE: begin
            section <= SECTION_EOB_BASE;
          end
          SECTION_EOB_BASE: begin
            section <= SECTION_EOB_EXTRA;
          end
          SECTION_EOB_EXTRA: begin
            section <= (group == 4'd9) ? SECTION_RANGE : SECTION_BASE;
            group <= (group == 4'd9) ? 4'd0 : group + 4'd1;
          end
          SECTION_RANGE: begin
            section <= (group == 4'd7) ? SECTION_EOB_PT : SECTION_RANGE;
            group <= (group == 4'd7) ? 4'd0 : group + 4'd1;
          end
          SECTION_EOB_PT: begin
            section <= (group == 4'd13) ? SECTION_DC_SIGN : SECTION_EOB_PT;
            group <= (group == 4'd13) ? 4'd0 : group + 4'd1;
          end
          default: begin
            section <= (group == 4'd1) ? SECTION_DONE : SECTION_DC_SIGN;
            group <= group + 4'd1;
          end
        endcase
      end
    end
  end

  // Gate the conversion pipeline while no snapshot is converted
  logic convert_clk;

  cre_clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (state == WAIT_START || state == CONVERT || state == DRAIN),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  // Form the frequencies. The last value of a context also gives the
  // frequency of the last symbol, so a context end yields two costs.
  logic [14:0] value;
  logic [14:0] previous;
  logic [15:0] difference;
  logic [14:0] frequency_a;
  logic [14:0] frequency_b;

  assign value = beat_data[16*beat_field +: 15];
  assign difference = {1'b0, value} - {1'b0, previous};
  assign frequency_a = (difference[15] || difference == 16'd0) ? 15'd1 : difference[14:0];
  assign frequency_b = (value == 15'd0) ? 15'h7FFF : 15'd0 - value;

  logic        r1_valid;
  logic        r1_two;
  logic        r1_flush;
  logic        r1_final;
  logic [14:0] r1_frequency_a;
  logic [14:0] r1_frequency_b;

  always_ff @(posedge convert_clk) begin
    if (state == WAIT_START) begin
      previous <= '0;
    end else if (consume) begin
      previous <= last_value ? 15'd0 : value;
    end
    r1_two <= last_value;
    r1_flush <= flush;
    r1_final <= final_value;
    r1_frequency_a <= frequency_a;
    r1_frequency_b <= frequency_b;
  end

  // Normalize: leading one and the seven bits below it
  function automatic logic [10:0] normalize(input logic [14:0] frequency);
    logic [3:0] lead;
    logic [6:0] mantissa;
    lead = 4'd0;
    for (int bit_index = 1; bit_index < 15; bit_index++) begin
      if (frequency[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
    mantissa = 7'({frequency, 7'd0} >> lead);
    return {lead, mantissa};
  endfunction

  logic        r2_valid;
  logic        r2_two;
  logic        r2_flush;
  logic        r2_final;
  logic [10:0] r2_normal_a;
  logic [10:0] r2_normal_b;

  always_ff @(posedge convert_clk) begin
    r2_two <= r1_two;
    r2_flush <= r1_flush;
    r2_final <= r1_final;
    r2_normal_a <= normalize(r1_frequency_a);
    r2_normal_b <= normalize(r1_frequency_b);
  end

  // Subtract the fraction from the whole bits.
  // LOG[m] = round(512 * log2(1 + m / 128)), half up. The 128 values were
  // generated by a short script from that formula and typed in here.
  function automatic logic [8:0] log_fraction(input logic [6:0] mantissa);
    case (mantissa)
      7'd0: log_fraction = 9'd0;
      7'd1: log_fraction = 9'd6;
      7'd2: log_fraction = 9'd11;
      7'd3: log_fraction = 9'd17;
      7'd4: log_fraction = 9'd23;
      7'd5: log_fraction = 9'd28;
      7'd6: log_fraction = 9'd34;
      7'd7: log_fraction = 9'd39;
      7'd8: log_fraction = 9'd45;
      7'd9: log_fraction = 9'd50;
      7'd10: log_fraction = 9'd56;
      7'd11: log_fraction = 9'd61;
      7'd12: log_fraction = 9'd66;
      7'd13: log_fraction = 9'd71;
      7'd14: log_fraction = 9'd77;
      7'd15: log_fraction = 9'd82;
      7'd16: log_fraction = 9'd87;
      7'd17: log_fraction = 9'd92;
      7'd18: log_fraction = 9'd97;
      7'd19: log_fraction = 9'd102;
      7'd20: log_fraction = 9'd107;
      7'd21: log_fraction = 9'd112;
      7'd22: log_fraction = 9'd117;
      7'd23: log_fraction = 9'd122;
      7'd24: log_fraction = 9'd127;
      7'd25: log_fraction = 9'd132;
      7'd26: log_fraction = 9'd137;
      7'd27: log_fraction = 9'd141;
      7'd28: log_fraction = 9'd146;
      7'd29: log_fraction = 9'd151;
      7'd30: log_fraction = 9'd156;
      7'd31: log_fraction = 9'd160;
      7'd32: log_fraction = 9'd165;
      7'd33: log_fraction = 9'd169;
      7'd34: log_fraction = 9'd174;
      7'd35: log_fraction = 9'd179;
      7'd36: log_fraction = 9'd183;
      7'd37: log_fraction = 9'd188;
      7'd38: log_fraction = 9'd192;
      7'd39: log_fraction = 9'd196;
      7'd40: log_fraction = 9'd201;
      7'd41: log_fraction = 9'd205;
      7'd42: log_fraction = 9'd210;
      7'd43: log_fraction = 9'd214;
      7'd44: log_fraction = 9'd218;
      7'd45: log_fraction = 9'd223;
      7'd46: log_fraction = 9'd227;
      7'd47: log_fraction = 9'd231;
      7'd48: log_fraction = 9'd235;
      7'd49: log_fraction = 9'd239;
      7'd50: log_fraction = 9'd244;
      7'd51: log_fraction = 9'd248;
      7'd52: log_fraction = 9'd252;
      7'd53: log_fraction = 9'd256;
      7'd54: log_fraction = 9'd260;
      7'd55: log_fraction = 9'd264;
      7'd56: log_fraction = 9'd268;
      7'd57: log_fraction = 9'd272;
      7'd58: log_fraction = 9'd276;
      7'd59: log_fraction = 9'd280;
      7'd60: log_fraction = 9'd284;
      7'd61: log_fraction = 9'd288;
      7'd62: log_fraction = 9'd292;
      7'd63: log_fraction = 9'd296;
      7'd64: log_fraction = 9'd300;
      7'd65: log_fraction = 9'd303;
      7'd66: log_fraction = 9'd307;
      7'd67: log_fraction = 9'd311;
      7'd68: log_fraction = 9'd315;
      7'd69: log_fraction = 9'd318;
      7'd70: log_fraction = 9'd322;
      7'd71: log_fraction = 9'd326;
      7'd72: log_fraction = 9'd330;
      7'd73: log_fraction = 9'd333;
      7'd74: log_fraction = 9'd337;
      7'd75: log_fraction = 9'd341;
      7'd76: log_fraction = 9'd344;
      7'd77: log_fraction = 9'd348;
      7'd78: log_fraction = 9'd351;
      7'd79: log_fraction = 9'd355;
      7'd80: log_fraction = 9'd359;
      7'd81: log_fraction = 9'd362;
      7'd82: log_fraction = 9'd366;
      7'd83: log_fraction = 9'd369;
      7'd84: log_fraction = 9'd373;
      7'd85: log_fraction = 9'd376;
      7'd86: log_fraction = 9'd380;
      7'd87: log_fraction = 9'd383;
      7'd88: log_fraction = 9'd387;
      7'd89: log_fraction = 9'd390;
      7'd90: log_fraction = 9'd393;
      7'd91: log_fraction = 9'd397;
      7'd92: log_fraction = 9'd400;
      7'd93: log_fraction = 9'd403;
      7'd94: log_fraction = 9'd407;
      7'd95: log_fraction = 9'd410;
      7'd96: log_fraction = 9'd413;
      7'd97: log_fraction = 9'd417;
      7'd98: log_fraction = 9'd420;
      7'd99: log_fraction = 9'd423;
      7'd100: log_fraction = 9'd426;
      7'd101: log_fraction = 9'd430;
      7'd102: log_fraction = 9'd433;
      7'd103: log_fraction = 9'd436;
      7'd104: log_fraction = 9'd439;
      7'd105: log_fraction = 9'd442;
      7'd106: log_fraction = 9'd446;
      7'd107: log_fraction = 9'd449;
      7'd108: log_fraction = 9'd452;
      7'd109: log_fraction = 9'd455;
      7'd110: log_fraction = 9'd458;
      7'd111: log_fraction = 9'd461;
      7'd112: log_fraction = 9'd464;
      7'd113: log_fraction = 9'd467;
      7'd114: log_fraction = 9'd470;
      7'd115: log_fraction = 9'd474;
      7'd116: log_fraction = 9'd477;
      7'd117: log_fraction = 9'd480;
      7'd118: log_fraction = 9'd483;
      7'd119: log_fraction = 9'd486;
      7'd120: log_fraction = 9'd489;
      7'd121: log_fraction = 9'd492;
      7'd122: log_fraction = 9'd494;
      7'd123: log_fraction = 9'd497;
      7'd124: log_fraction = 9'd500;
      7'd125: log_fraction = 9'd503;
      7'd126: log_fraction = 9'd506;
      7'd127: log_fraction = 9'd509;
      default: log_fraction = 9'd0;
    endcase
  endfunction

  function automatic logic [12:0] frequency_cost(input logic [10:0] normal);
    return {4'd15 - normal[10:7], 9'd0} - {4'd0, log_fraction(normal[6:0])};
  endfunction

  logic        r3_valid;
  logic        r3_two;
  logic        r3_flush;
  logic        r3_final;
  logic [12:0] r3_cost_a;
  logic [12:0] r3_cost_b;

  always_ff @(posedge convert_clk) begin
    r3_two <= r2_two;
    r3_flush <= r2_flush;
    r3_final <= r2_final;
    r3_cost_a <= frequency_cost(r2_normal_a);
    r3_cost_b <= frequency_cost(r2_normal_b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= consume;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  // Pack the costs into rows. A row is written when it fills or at the end
  // of a table set, and a cost that overflows a full row starts the next.
  logic [3:0]                  position;
  logic [7:0]                  row_count;
  logic [COSTS_PER_ROW-1:0][12:0] row_slots;
  logic [COSTS_PER_ROW-1:0][12:0] merged;
  logic [4:0]                  total;
  logic                        spill;
  logic                        write_row;
  logic                        clear_row;

  assign total = {1'b0, position} + (r3_two ? 5'd2 : 5'd1);
  assign spill = total == 5'd15;
  assign write_row = r3_valid && (total >= 5'd14 || r3_flush);
  assign clear_row = start;

  for (genvar slot = 0; slot < COSTS_PER_ROW; slot++) begin : gen_slot
    logic take_a;
    logic take_b;
    logic slot_clk;

    assign take_a = r3_valid && position == 4'(slot);
    assign take_b = r3_valid && r3_two && position + 4'd1 == 4'(slot);
    assign merged[slot] = take_a ? r3_cost_a : (take_b ? r3_cost_b : row_slots[slot]);

    cre_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (clear_row || write_row || take_a || take_b),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (clear_row) begin
        row_slots[slot] <= '0;
      end else if (write_row) begin
        row_slots[slot] <= (slot == 0 && spill) ? r3_cost_b : 13'd0;
      end else begin
        row_slots[slot] <= take_a ? r3_cost_a : r3_cost_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_row) begin
      position <= '0;
      row_count <= '0;
    end else if (write_row) begin
      position <= spill ? 4'd1 : 4'd0;
      row_count <= row_count + 8'd1;
    end else if (r3_valid) begin
      position <= total[3:0];
    end
  end

  // Load the write data with a row or a state mark
  logic                write_mark;
  logic [7:0]          mark_state;
  logic [ROW_BITS-1:0] write_data;
  logic                write_clk;

  assign write_mark = start || state == MARK_WRITE;
  assign mark_state = start ? MARK_OPEN : MARK_COMPLETE;

  cre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_mark || write_row),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_mark) begin
      write_data <= ROW_BITS'({mark_state, MARK_SIGNATURE});
    end else begin
      write_data <= merged;
    end
  end

  assign master_write_data = {(MASTER_BITS - ROW_BITS)'(0), write_data};

  // Drive the master port. The state mark is read while the core is in reset.
  logic mark_complete;

  assign mark_complete = mark_read_data[63:0] == MARK_SIGNATURE && mark_read_data[71:64] == MARK_COMPLETE;

  always_ff @(posedge clk) begin
    if (rst) begin
      master_ce <= 1'b1;
      master_we <= 1'b0;
      master_address <= 8'(MARK_ROW);
    end else begin
      master_ce <= write_mark || write_row;
      master_we <= write_mark || write_row;
      master_address <= write_mark ? 8'(MARK_ROW) : row_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      master_busy <= 1'b1;
      master_complete <= 1'b0;
      master_epoch <= 1'b0;
      tables_ready <= 1'b0;
    end else begin
      if (state == MARK_CHECK) begin
        master_busy <= 1'b0;
        master_complete <= mark_complete;
        tables_ready <= mark_complete;
      end
      if (start) begin
        master_busy <= 1'b1;
        master_complete <= 1'b0;
      end
      if (state == FINISH) begin
        master_busy <= 1'b0;
        master_complete <= 1'b1;
        master_epoch <= epoch_parity;
        tables_ready <= 1'b1;
      end
    end
  end

  // Sequence the snapshot
  always_comb begin
    state_next = state;
    case (state)
      MARK_READ: begin
        state_next = MARK_CHECK;
      end
      MARK_CHECK: begin
        state_next = IDLE;
      end
      IDLE: begin
        if (first_beat) begin
          state_next = WAIT_START;
        end
      end
      WAIT_START: begin
        if (start) begin
          state_next = CONVERT;
        end
      end
      CONVERT: begin
        if (final_value) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (r3_valid && r3_final) begin
          state_next = MARK_WRITE;
        end
      end
      MARK_WRITE: begin
        state_next = FINISH;
      end
      FINISH: begin
        state_next = drop_pending ? DROP : IDLE;
      end
      DROP: begin
        if (beat_new && beat_tlast) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Accept one beat in four while converting, after the last field of the
  // held beat is taken
  logic       beat_valid_after;
  logic [1:0] field_after;
  logic       last_field_after;
  logic       tready_next;

  assign beat_valid_after = beat_valid && !(consume && beat_last_field);
  assign field_after = consume ? beat_field + 2'd1 : beat_field;
  assign last_field_after = field_after == 2'd3 || (beat_index == FINAL_BEAT && field_after == 2'd1);

  always_comb begin
    case (state_next)
      IDLE: begin
        tready_next = !old_epoch_waiting && !cdf_accept;
      end
      CONVERT: begin
        tready_next = !cdf_accept && (!beat_valid_after || (last_field_after && !beat_final));
      end
      // Raise the ready in the cycle in which the master takes the complete mark. The
      // early reset blocks both. rst_n falling within that cycle clears the write guard and
      // stops the write, although the ready is high at the end of the cycle.
      FINISH: begin
        tready_next = drop_pending || !old_epoch_waiting;
      end
      DROP: begin
        tready_next = !(cdf_accept && cdf_tlast);
      end
      default: begin
        tready_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= MARK_READ;
      cdf_tready_q <= 1'b0;
    end else begin
      state <= state_next;
      cdf_tready_q <= tready_next;
    end
  end

  assign snapshot_busy = state == WAIT_START || state == CONVERT || state == DRAIN || state == MARK_WRITE || state == FINISH;

endmodule
