package aec_model_pkg;

  import aec_pkg::*;

  localparam int HISTORY_CYCLES = 2048;
  localparam int RECENT = 64;
  localparam int ANSWER_WINDOW = 16;
  localparam int PORTS = 4;

  typedef struct packed {
    bit rst_n;
    bit axi_rst_n;
    bit div_start;
    bit [3:0][7:0] sym;
    bit [3:0][11:0] res;
    bit [11:0] awaddr;
    bit awvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit wvalid;
    bit bready;
    bit [11:0] araddr;
    bit arvalid;
    bit rready;
  } pins_t;

  typedef struct packed {
    logic [3:0][39:0] tx;
    logic [3:0][31:0] ec;
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata;
  } outs_t;

  typedef struct packed {
    bit [1:0] far_en;
    bit [2:0] adapt;
    bit [1:0][11:0] delay;
    bit [3:0] mu_shift;
    bit [6:0] lms_delay;
    bit [10:0] dead_zone;
    bit [3:0] ec_shift;
    bit [3:0][9:0] tx_level;
  } port_cfg_t;

  typedef struct packed {
    bit [3:0] soft_reset;
    port_cfg_t [3:0] port;
  } regs_t;

  typedef enum int {SLAVE_IDLE, SLAVE_WREADY, SLAVE_RREADY, SLAVE_BWAIT, SLAVE_RWAIT, SLAVE_BRESP, SLAVE_RRESP} slave_state_t;

  typedef enum int {OP_NONE, OP_SAVE, OP_CHECK, OP_RESTORE} op_t;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  function automatic int level(bit [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int sat20(longint value);
    if (value > 524287)
      return 524287;
    if (value < -524288)
      return -524288;
    return int'(value);
  endfunction

  function automatic bit [7:0] sat8(longint value);
    if (value > 127)
      return 8'd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  function automatic port_cfg_t port_reset_cfg();
    port_cfg_t cfg;
    cfg = '0;
    cfg.delay[0] = FAR_DELAY_RESET;
    cfg.delay[1] = FAR_DELAY_RESET;
    cfg.mu_shift = MU_SHIFT_RESET;
    cfg.tx_level[0] = TX_LEVEL_M3_RESET;
    cfg.tx_level[1] = TX_LEVEL_M1_RESET;
    cfg.tx_level[3] = TX_LEVEL_P1_RESET;
    cfg.tx_level[2] = TX_LEVEL_P3_RESET;
    return cfg;
  endfunction

  function automatic regs_t regs_reset();
    regs_t regs;
    regs.soft_reset = '0;
    for (int p = 0; p < PORTS; p++)
      regs.port[p] = port_reset_cfg();
    return regs;
  endfunction

  class aec_model;

    int cycle;
    int start_edge;
    int fault_word;
    int errors;

    // registers and per-cycle records
    regs_t regs;
    regs_t regs_seen [RECENT];
    bit rst_seen [RECENT];
    bit axi_rst_seen [RECENT];
    bit port_clear [PORTS][RECENT];
    int clear_since [PORTS][RECENT];
    bit ready_seen [PORTS][RECENT];
    bit busy_seen [PORTS][RECENT];
    bit valid_seen [PORTS][RECENT];
    bit parity_seen [PORTS][RECENT];
    bit [7:0] sym_seen [PORTS][HISTORY_CYCLES];
    bit [11:0] res_seen [PORTS][RECENT];
    bit span_valid [PORTS][2][RECENT];
    int span_delay [PORTS][2][RECENT];
    longint replica [PORTS][4][RECENT];
    int history_origin;

    // partition state
    int tap [PORTS][TAPS];
    bit releasing [PORTS];
    int release_edge [PORTS];
    bit ready [PORTS];
    int last_clear [PORTS];

    // tap request in the port
    bit request_live [PORTS];
    bit request_write [PORTS];
    int request_index [PORTS];
    int request_data [PORTS];
    int request_edge [PORTS];
    int request_value [PORTS];

    // save and restore
    op_t op [PORTS];
    int op_start [PORTS];
    int op_first [PORTS];
    bit save_valid [PORTS];
    bit parity_error [PORTS];
    int store [PORTS][TAPS];
    bit store_bad [PORTS][TAPS];

    // axi slave
    slave_state_t slave_state;
    int wait_port;
    bit wait_resolved;
    bit wait_ok;
    int wait_edge;
    bit [31:0] wait_rdata;
    outs_t predicted;

    function new(int store_fault_word);
      fault_word = store_fault_word;
      start_edge = -1;
      cycle = 0;
      errors = 0;
      history_origin = -1;
      regs = regs_reset();
      for (int t = 0; t < RECENT; t++) begin
        regs_seen[t] = regs;
        rst_seen[t] = 0;
        axi_rst_seen[t] = 0;
        for (int p = 0; p < PORTS; p++) begin
          port_clear[p][t] = 1;
          clear_since[p][t] = 1 << 30;
          ready_seen[p][t] = 0;
          busy_seen[p][t] = 0;
          valid_seen[p][t] = 0;
          parity_seen[p][t] = 0;
          res_seen[p][t] = 0;
          for (int w = 0; w < 2; w++) begin
            span_valid[p][w][t] = 0;
            span_delay[p][w][t] = 0;
          end
          for (int i = 0; i < 4; i++)
            replica[p][i][t] = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < HISTORY_CYCLES; t++)
          sym_seen[p][t] = 0;
        for (int k = 0; k < TAPS; k++) begin
          tap[p][k] = 0;
          store[p][k] = 0;
          store_bad[p][k] = 0;
        end
        releasing[p] = 1;
        release_edge[p] = -1;
        ready[p] = 0;
        last_clear[p] = 0;
        request_live[p] = 0;
        op[p] = OP_NONE;
        save_valid[p] = 0;
        parity_error[p] = 0;
      end
      slave_state = SLAVE_IDLE;
      predicted = '0;
    endfunction

    // clock phase
    function bit is_half(int e);
      return start_edge >= 0 && e > start_edge && ((e - start_edge - 1) % 2) == 0;
    endfunction

    function bit is_quarter(int e);
      return start_edge >= 0 && e > start_edge && ((e - start_edge - 1) % 4) == 0;
    endfunction

    function int quarter_from(int e);
      int q;
      q = e;
      while (!is_quarter(q))
        q++;
      return q;
    endfunction

    function regs_t regs_at(int t);
      return regs_seen[t & (RECENT - 1)];
    endfunction

    function bit cleared_within(int p, int first, int last);
      return clear_since[p][last & (RECENT - 1)] >= first;
    endfunction

    // symbol j (4 per edge) as the near products of cycle c see it
    function bit [1:0] near_code(int p, int c, int j);
      int cj;
      cj = j >>> 2;
      if (cleared_within(p, cj, c))
        return 2'b00;
      return sym_seen[p][cj & (HISTORY_CYCLES - 1)][2 * (j & 3) +: 2];
    endfunction

    // far span symbol for lane i, tap k of window w in cycle c
    function bit [1:0] far_code(int p, int c, int w, int i, int k);
      int index;
      int edge_of;
      index = 4 * (c - history_origin) + i - span_delay[p][w][c & (RECENT - 1)] - k;
      edge_of = history_origin + (index >>> 2);
      return sym_seen[p][edge_of & (HISTORY_CYCLES - 1)][2 * (index & 3) +: 2];
    endfunction

    // lms at quarter edge q
    function void lms_update(int p, int q, ref int next [TAPS]);
      int sample_edge;
      port_cfg_t view;
      port_cfg_t applied;
      int r;
      int dz;
      int sign;
      int m;
      int cm;
      int lane;
      int step;
      bit zero;
      int x;

      sample_edge = q - 4;
      view = regs_at(sample_edge - 1).port[p];
      applied = regs_at(q - 4).port[p];
      r = int'(signed'(res_seen[p][sample_edge & (RECENT - 1)]));
      dz = int'(view.dead_zone);
      sign = (r > dz) ? 1 : (r < -dz) ? -1 : 0;
      // the specification leaves a sample taken across a datapath reset open, so the bench holds the residual at 0 there
      if (cleared_within(p, sample_edge - 1, q - 1))
        sign = 0;
      if (sign == 0)
        return;

      m = 4 * sample_edge - (int'(view.lms_delay) + 1);
      cm = m >>> 2;
      lane = m & 3;
      // a reset after the product cleared the regressor registers to code 00 with invalid spans
      zero = cleared_within(p, cm, sample_edge);
      step = 1 << applied.mu_shift;

      if (applied.adapt[0])
        for (int k = 0; k < NEAR_TAPS; k++) begin
          x = zero ? -3 : level(near_code(p, cm, m - k));
          next[k] = sat20(longint'(next[k]) + sign * x * step);
        end

      for (int w = 0; w < 2; w++)
        if (applied.adapt[1 + w] && applied.far_en[w] && !zero && span_valid[p][w][cm & (RECENT - 1)])
          for (int k = 0; k < FAR_TAPS; k++) begin
            x = level(far_code(p, cm, w, lane, k));
            next[NEAR_TAPS + FAR_TAPS * w + k] = sat20(longint'(next[NEAR_TAPS + FAR_TAPS * w + k]) + sign * x * step);
          end
    endfunction

    function bit ready_view(int p, int h);
      return ready_seen[p][(h - 2) & (RECENT - 1)];
    endfunction

    function bit busy_view(int p, int h);
      return busy_seen[p][(h - 2) & (RECENT - 1)];
    endfunction

    function void respond(bit write, bit [1:0] resp, bit [31:0] data);
      if (write) begin
        slave_state = SLAVE_BRESP;
        predicted.bvalid = 1;
        predicted.bresp = resp;
      end else begin
        slave_state = SLAVE_RRESP;
        predicted.rvalid = 1;
        predicted.rresp = resp;
        predicted.rdata = data;
      end
    endfunction

    function void tap_access(bit write, int p, int k, bit [31:0] data, int h);
      if (k >= TAPS || !ready_view(p, h) || busy_view(p, h)) begin
        respond(write, RESP_SLVERR, 0);
        return;
      end
      request_live[p] = 1;
      request_write[p] = write;
      request_index[p] = k;
      request_data[p] = int'(data);
      request_edge[p] = quarter_from(h + 3);
      slave_state = write ? SLAVE_BWAIT : SLAVE_RWAIT;
      wait_port = p;
      wait_resolved = 0;
    endfunction

    function void slave_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int h);
      int p;
      int offset;
      if (strb != 4'hf) begin
        respond(1, RESP_SLVERR, 0);
        return;
      end
      if (addr == REG_SOFT_RESET) begin
        regs.soft_reset = data[3:0];
        respond(1, RESP_OKAY, 0);
        return;
      end
      if (addr < PORT_BASE || addr >= PORT_BASE + 4 * PORT_STRIDE || addr[1:0] != 0) begin
        respond(1, RESP_SLVERR, 0);
        return;
      end
      p = (int'(addr) - int'(PORT_BASE)) / int'(PORT_STRIDE);
      offset = (int'(addr) - int'(PORT_BASE)) % int'(PORT_STRIDE);
      if (offset >= REG_TAP_BASE) begin
        tap_access(1, p, (offset - REG_TAP_BASE) / 4, data, h);
        return;
      end
      case (offset)
        REG_CTRL: begin
          regs.port[p].far_en = data[1:0];
          regs.port[p].adapt = data[6:4];
        end
        REG_FAR0_DELAY, REG_FAR1_DELAY: begin
          if (data[11:0] < FAR_DELAY_MIN || data[11:0] > FAR_DELAY_MAX) begin
            respond(1, RESP_SLVERR, 0);
            return;
          end
          regs.port[p].delay[offset == REG_FAR1_DELAY] = data[11:0];
        end
        REG_LMS: begin
          regs.port[p].mu_shift = data[3:0];
          regs.port[p].lms_delay = data[14:8];
          regs.port[p].dead_zone = data[26:16];
        end
        REG_EC_SCALE:
          regs.port[p].ec_shift = data[3:0];
        REG_TX_LEVEL_LOW: begin
          regs.port[p].tx_level[0] = data[9:0];
          regs.port[p].tx_level[1] = data[25:16];
        end
        REG_TX_LEVEL_HIGH: begin
          regs.port[p].tx_level[3] = data[9:0];
          regs.port[p].tx_level[2] = data[25:16];
        end
        REG_SAVE_CTRL: begin
          if (data == 4) begin
            parity_error[p] = 0;
          end else if (data == 1 || data == 2) begin
            if (!ready_view(p, h) || busy_view(p, h) || (data == 2 && !valid_seen[p][(h - 2) & (RECENT - 1)])) begin
              respond(1, RESP_SLVERR, 0);
              return;
            end
            op_start[p] = h;
            if (data == 1) begin
              op[p] = OP_SAVE;
              op_first[p] = quarter_from(h + 3);
              save_valid[p] = 0;
            end else begin
              op[p] = OP_CHECK;
              op_first[p] = quarter_from(h + TAPS + 7);
            end
          end else begin
            respond(1, RESP_SLVERR, 0);
            return;
          end
        end
        default: begin
          respond(1, RESP_SLVERR, 0);
          return;
        end
      endcase
      respond(1, RESP_OKAY, 0);
    endfunction

    function void slave_read(bit [11:0] addr, int h);
      int p;
      int offset;
      bit [31:0] data;
      port_cfg_t cfg;
      int view;
      view = (h - 2) & (RECENT - 1);
      if (addr == REG_ID) begin
        respond(0, RESP_OKAY, ID_VALUE);
        return;
      end
      if (addr == REG_SOFT_RESET) begin
        respond(0, RESP_OKAY, {28'd0, regs.soft_reset});
        return;
      end
      if (addr == REG_STATUS) begin
        data = 0;
        for (int q = 0; q < PORTS; q++)
          data[q] = ready_seen[q][view];
        respond(0, RESP_OKAY, data);
        return;
      end
      if (addr < PORT_BASE || addr >= PORT_BASE + 4 * PORT_STRIDE || addr[1:0] != 0) begin
        respond(0, RESP_SLVERR, 0);
        return;
      end
      p = (int'(addr) - int'(PORT_BASE)) / int'(PORT_STRIDE);
      offset = (int'(addr) - int'(PORT_BASE)) % int'(PORT_STRIDE);
      if (offset >= REG_TAP_BASE) begin
        tap_access(0, p, (offset - REG_TAP_BASE) / 4, 0, h);
        return;
      end
      cfg = regs.port[p];
      data = 0;
      case (offset)
        REG_CTRL: data = {25'd0, cfg.adapt, 2'd0, cfg.far_en};
        REG_FAR0_DELAY: data = {20'd0, cfg.delay[0]};
        REG_FAR1_DELAY: data = {20'd0, cfg.delay[1]};
        REG_LMS: data = {5'd0, cfg.dead_zone, 1'b0, cfg.lms_delay, 4'd0, cfg.mu_shift};
        REG_EC_SCALE: data = {28'd0, cfg.ec_shift};
        REG_TX_LEVEL_LOW: data = {6'd0, cfg.tx_level[1], 6'd0, cfg.tx_level[0]};
        REG_TX_LEVEL_HIGH: data = {6'd0, cfg.tx_level[2], 6'd0, cfg.tx_level[3]};
        REG_SAVE_CTRL: data = 0;
        REG_SAVE_STATUS: data = {29'd0, parity_seen[p][view], valid_seen[p][view], busy_seen[p][view]};
        default: begin
          respond(0, RESP_SLVERR, 0);
          return;
        end
      endcase
      respond(0, RESP_OKAY, data);
    endfunction

    function void slave_edge(int h, pins_t pins, outs_t seen);
      if (!axi_rst_seen[(h - 6) & (RECENT - 1)]) begin
        regs = regs_reset();
        slave_state = SLAVE_IDLE;
        predicted.awready = 0;
        predicted.wready = 0;
        predicted.arready = 0;
        predicted.bvalid = 0;
        predicted.rvalid = 0;
        return;
      end
      case (slave_state)
        SLAVE_IDLE:
          if (pins.awvalid && pins.wvalid) begin
            slave_state = SLAVE_WREADY;
            predicted.awready = 1;
            predicted.wready = 1;
          end else if (pins.arvalid) begin
            slave_state = SLAVE_RREADY;
            predicted.arready = 1;
          end
        SLAVE_WREADY: begin
          predicted.awready = 0;
          predicted.wready = 0;
          if (!(pins.awvalid && pins.wvalid))
            errors++;
          slave_write(pins.awaddr, pins.wdata, pins.wstrb, h);
        end
        SLAVE_RREADY: begin
          predicted.arready = 0;
          if (!pins.arvalid)
            errors++;
          slave_read(pins.araddr, h);
        end
        SLAVE_BWAIT, SLAVE_RWAIT: begin
          if (wait_resolved && h >= wait_edge) begin
            if ((slave_state == SLAVE_BWAIT ? seen.bvalid : seen.rvalid) === 1'b1 || h > wait_edge + ANSWER_WINDOW)
              respond(slave_state == SLAVE_BWAIT, wait_ok ? RESP_OKAY : RESP_SLVERR, wait_rdata);
          end
        end
        SLAVE_BRESP:
          if (pins.bready) begin
            slave_state = SLAVE_IDLE;
            predicted.bvalid = 0;
          end
        SLAVE_RRESP:
          if (pins.rready) begin
            slave_state = SLAVE_IDLE;
            predicted.rvalid = 0;
          end
        default: ;
      endcase
    endfunction

    function void resolve(int p, bit ok, int e);
      if ((slave_state == SLAVE_BWAIT || slave_state == SLAVE_RWAIT) && wait_port == p && !wait_resolved) begin
        wait_resolved = 1;
        wait_ok = ok;
        wait_edge = e;
        wait_rdata = ok ? 32'(request_value[p]) : 32'd0;
      end
    endfunction

    function void step(int e, pins_t pins, outs_t seen);
      bit top_clear;
      bit clear [PORTS];
      regs_t old;
      int next [TAPS];
      int t;
      int s;
      longint y;
      bit [1:0] code;
      port_cfg_t cfg;

      cycle = e;
      t = e & (RECENT - 1);
      rst_seen[t] = pins.rst_n;
      axi_rst_seen[t] = pins.axi_rst_n;
      for (int p = 0; p < PORTS; p++) begin
        sym_seen[p][e & (HISTORY_CYCLES - 1)] = pins.sym[p];
        res_seen[p][t] = pins.res[p];
      end
      if (pins.div_start)
        start_edge = e;

      // resets
      old = regs_at(e - 3);
      top_clear = !rst_seen[(e - 3) & (RECENT - 1)];
      if (top_clear)
        history_origin = -1;
      else if (history_origin < 0)
        history_origin = e;
      for (int p = 0; p < PORTS; p++) begin
        clear[p] = top_clear || old.soft_reset[p];
        port_clear[p][t] = clear[p];
        if (clear[p])
          last_clear[p] = e;
        clear_since[p][t] = last_clear[p];
        if (top_clear) begin
          save_valid[p] = 0;
          parity_error[p] = 0;
        end
        if (clear[p]) begin
          for (int k = 0; k < TAPS; k++)
            tap[p][k] = 0;
          releasing[p] = 1;
          release_edge[p] = -1;
          ready[p] = 0;
          op[p] = OP_NONE;
          if (request_live[p]) begin
            request_live[p] = 0;
            resolve(p, 0, e);
          end
        end else if (releasing[p] && start_edge >= 0) begin
          if (release_edge[p] < 0)
            release_edge[p] = quarter_from(e - 1 + 3);
          if (e >= release_edge[p] + 1) begin
            ready[p] = 1;
            releasing[p] = 0;
          end
        end
      end

      // taps, with the answer lost when the datapath clears at or before the acknowledge edge
      for (int p = 0; p < PORTS; p++) begin
        if (request_live[p] && e == request_edge[p] + 1) begin
          request_live[p] = 0;
          resolve(p, 1, e);
        end
        if (clear[p] || !is_quarter(e) || (releasing[p] && (release_edge[p] < 0 || e < release_edge[p])))
          continue;
        for (int k = 0; k < TAPS; k++)
          next[k] = tap[p][k];
        lms_update(p, e, next);
        if (request_live[p] && e == request_edge[p]) begin
          if (request_write[p])
            next[request_index[p]] = int'({{12{request_data[p][19]}}, request_data[p][19:0]});
          request_value[p] = next[request_index[p]];
        end
        if (op[p] == OP_RESTORE && e >= op_first[p] && (e - op_first[p]) % 8 == 0 && (e - op_first[p]) / 8 < TAPS)
          next[(e - op_first[p]) / 8] = store[p][(e - op_first[p]) / 8];
        for (int k = 0; k < TAPS; k++)
          tap[p][k] = next[k];
      end

      // save and restore
      for (int p = 0; p < PORTS; p++) begin
        case (op[p])
          OP_SAVE: begin
            if (is_quarter(e) && e >= op_first[p] && (e - op_first[p]) % 4 == 0 && (e - op_first[p]) / 4 < TAPS) begin
              store[p][(e - op_first[p]) / 4] = tap[p][(e - op_first[p]) / 4];
              store_bad[p][(e - op_first[p]) / 4] = ((e - op_first[p]) / 4 == fault_word);
            end
            if (e == op_first[p] + 4 * (TAPS - 1) + 3) begin
              save_valid[p] = 1;
              op[p] = OP_NONE;
            end
          end
          OP_CHECK: begin
            bit bad;
            bad = 0;
            for (int k = 0; k < TAPS; k++)
              bad |= store_bad[p][k];
            if (bad && e == op_start[p] + TAPS + 3) begin
              parity_error[p] = 1;
              op[p] = OP_NONE;
            end else if (!bad)
              op[p] = OP_RESTORE;
          end
          OP_RESTORE:
            if (e == op_first[p] + 8 * (TAPS - 1) + 2)
              op[p] = OP_NONE;
          default: ;
        endcase
      end

      // register port
      if (is_half(e))
        slave_edge(e, pins, seen);
      else if (start_edge < 0)
        regs = regs_reset();

      // records of this cycle
      regs_seen[t] = regs;
      for (int p = 0; p < PORTS; p++) begin
        ready_seen[p][t] = ready[p];
        busy_seen[p][t] = (op[p] != OP_NONE) && e >= op_start[p] + 1;
        valid_seen[p][t] = save_valid[p];
        parity_seen[p][t] = parity_error[p];
      end

      // spans and replica of the symbols sampled now
      for (int p = 0; p < PORTS; p++) begin
        cfg = regs_at(e - 5).port[p];
        for (int w = 0; w < 2; w++) begin
          span_delay[p][w][t] = int'(cfg.delay[w]);
          span_valid[p][w][t] = !clear[p] && history_origin >= 0 && e - 4 >= history_origin && cfg.far_en[w]
                                && 4 * (e - history_origin) - int'(cfg.delay[w]) - FAR_TAPS + 1 >= 0;
        end
        for (int i = 0; i < 4; i++) begin
          y = 0;
          for (int k = 0; k < NEAR_TAPS; k++)
            y += longint'(tap[p][k]) * level(near_code(p, e, 4 * e + i - k));
          for (int w = 0; w < 2; w++)
            if (span_valid[p][w][t])
              for (int k = 0; k < FAR_TAPS; k++)
                y += longint'(tap[p][NEAR_TAPS + FAR_TAPS * w + k]) * level(far_code(p, e, w, i, k));
          replica[p][i][t] = y;
        end
      end

      // codes seen in this cycle
      for (int p = 0; p < PORTS; p++) begin
        if (cleared_within(p, e - 5, e) || start_edge < 0) begin
          predicted.tx[p] = '0;
          predicted.ec[p] = '0;
          continue;
        end
        cfg = regs_at(e - 3).port[p];
        s = EC_SHIFT_BASE + int'(cfg.ec_shift);
        for (int i = 0; i < 4; i++) begin
          code = sym_seen[p][(e - 5) & (HISTORY_CYCLES - 1)][2 * i +: 2];
          predicted.tx[p][10 * i +: 10] = cfg.tx_level[code];
          y = replica[p][i][(e - 5) & (RECENT - 1)];
          predicted.ec[p][8 * i +: 8] = sat8((y + (longint'(1) <<< (s - 1))) >>> s);
        end
      end
    endfunction

    function bit codes_valid(int p, int e);
      return !cleared_within(p, e - 5, e);
    endfunction

    function bit window_valid(int p, int w, int e);
      return span_valid[p][w][e & (RECENT - 1)];
    endfunction

    function int tap_value(int p, int k);
      return tap[p][k];
    endfunction

    function int first_quarter(int e);
      return quarter_from(e);
    endfunction

  endclass

endpackage
