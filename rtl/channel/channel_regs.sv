// Channel registers and event counters on the narrow register bus.
module channel_regs
  import dpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic [7:0]  fast_rise,
  output logic [7:0]  fast_flat,
  output logic        fast_change,        // K or M takes a new value in this cycle
  output logic [15:0] threshold,
  output logic [15:0] pileup_length,
  output logic [15:0] ramp_threshold,
  output logic [15:0] veto_length,
  output logic [3:0]  baseline_shift,
  output logic [3:0]  energy_shift,
  input  logic        status_dead,
  input  logic        status_veto,
  input  logic        status_refill,
  input  logic        status_pileup,
  input  logic        count_trigger,
  input  logic        count_event,
  input  logic [1:0]  count_pileup
);

  localparam int FAST_WIDTH = $clog2(FAST_LENGTH + 1);

  localparam logic [3:0] ADDR_FAST_RISE      = 4'd0;
  localparam logic [3:0] ADDR_FAST_FLAT      = 4'd1;
  localparam logic [3:0] ADDR_THRESHOLD      = 4'd2;
  localparam logic [3:0] ADDR_PILEUP         = 4'd3;
  localparam logic [3:0] ADDR_RAMP_THRESHOLD = 4'd4;
  localparam logic [3:0] ADDR_VETO           = 4'd5;
  localparam logic [3:0] ADDR_BASELINE_SHIFT = 4'd6;
  localparam logic [3:0] ADDR_ENERGY_SHIFT   = 4'd7;
  localparam logic [3:0] ADDR_STATUS         = 4'd8;
  localparam logic [3:0] ADDR_TRIGGERS       = 4'd9;
  localparam logic [3:0] ADDR_EVENTS         = 4'd10;
  localparam logic [3:0] ADDR_PILEUPS        = 4'd11;

  // PORT REGISTERS
  logic        write_q;
  logic [3:0]  addr_q;
  logic [15:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // FAST SHAPER SIZE CHECK
  // A write that breaks K >= 1 or 2K + M <= FAST_LENGTH is ignored.
  logic [FAST_WIDTH-1:0] rise_q;
  logic [FAST_WIDTH-1:0] flat_q;
  logic [17:0]           rise_span;
  logic [17:0]           flat_span;
  logic                  rise_accept;
  logic                  flat_accept;

  assign rise_span   = {1'b0, wdata_q, 1'b0} + 18'(flat_q);
  assign flat_span   = 18'({rise_q, 1'b0}) + {2'b00, wdata_q};
  assign rise_accept = write_q && (addr_q == ADDR_FAST_RISE) && (wdata_q != 16'd0)
                       && (rise_span <= 18'(FAST_LENGTH));
  assign flat_accept = write_q && (addr_q == ADDR_FAST_FLAT) && (flat_span <= 18'(FAST_LENGTH));

  assign fast_change = (rise_accept && (wdata_q != 16'(rise_q)))
                       || (flat_accept && (wdata_q != 16'(flat_q)));

  // SETTINGS
  logic write_threshold;
  logic write_pileup;
  logic write_ramp;
  logic write_veto;
  logic write_baseline;
  logic write_energy;

  assign write_threshold = write_q && (addr_q == ADDR_THRESHOLD);
  assign write_pileup    = write_q && (addr_q == ADDR_PILEUP);
  assign write_ramp      = write_q && (addr_q == ADDR_RAMP_THRESHOLD);
  assign write_veto      = write_q && (addr_q == ADDR_VETO);
  assign write_baseline  = write_q && (addr_q == ADDR_BASELINE_SHIFT);
  assign write_energy    = write_q && (addr_q == ADDR_ENERGY_SHIFT);

  // The 16-bit settings each load through their own clock gate. The four-bit ones are too
  // small to pay for a gate and keep their load enables.
  logic threshold_clk;
  logic pileup_clk;
  logic ramp_clk;
  logic veto_clk;

  // Each gate in this module is also open while rst_n is low, because its registers are read
  // before their first load. A simulation that starts in reset sees no reset edge, and a register
  // behind a closed gate would keep its start value.
  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (!rst_n || write_threshold),
    .test_enable (scan_enable),
    .gated_clk   (threshold_clk)
  );

  clock_gate u_pileup_gate (
    .clk         (clk),
    .enable      (!rst_n || write_pileup),
    .test_enable (scan_enable),
    .gated_clk   (pileup_clk)
  );

  clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (!rst_n || write_ramp),
    .test_enable (scan_enable),
    .gated_clk   (ramp_clk)
  );

  clock_gate u_veto_gate (
    .clk         (clk),
    .enable      (!rst_n || write_veto),
    .test_enable (scan_enable),
    .gated_clk   (veto_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd200;
    end else begin
      threshold <= wdata_q;
    end
  end

  always_ff @(posedge pileup_clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup_length <= 16'd8;
    end else begin
      pileup_length <= wdata_q;
    end
  end

  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_threshold <= 16'd4000;
    end else begin
      ramp_threshold <= wdata_q;
    end
  end

  always_ff @(posedge veto_clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_length <= 16'd0;
    end else begin
      veto_length <= wdata_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q         <= FAST_WIDTH'(3);
      flat_q         <= FAST_WIDTH'(2);
      baseline_shift <= 4'd4;
      energy_shift   <= 4'd5;
    end else begin
      if (rise_accept) begin
        rise_q <= wdata_q[FAST_WIDTH-1:0];
      end
      if (flat_accept) begin
        flat_q <= wdata_q[FAST_WIDTH-1:0];
      end
      if (write_baseline) begin
        baseline_shift <= wdata_q[3:0];
      end
      if (write_energy) begin
        energy_shift <= wdata_q[3:0];
      end
    end
  end

  assign fast_rise = 8'(rise_q);
  assign fast_flat = 8'(flat_q);

  // EVENT COUNTERS
  // Increments are registered first, off the end of the control-stage logic, and each
  // registered increment is also its counter's clock enable.
  logic        trigger_q;
  logic        event_q;
  logic [1:0]  pileup_q;
  logic [15:0] triggers;
  logic [15:0] events;
  logic [15:0] pileups;
  logic        triggers_clk;
  logic        events_clk;
  logic        pileups_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
      event_q   <= 1'b0;
      pileup_q  <= '0;
    end else begin
      trigger_q <= count_trigger;
      event_q   <= count_event;
      pileup_q  <= count_pileup;
    end
  end

  clock_gate u_triggers_gate (
    .clk         (clk),
    .enable      (!rst_n || trigger_q),
    .test_enable (scan_enable),
    .gated_clk   (triggers_clk)
  );

  clock_gate u_events_gate (
    .clk         (clk),
    .enable      (!rst_n || event_q),
    .test_enable (scan_enable),
    .gated_clk   (events_clk)
  );

  clock_gate u_pileups_gate (
    .clk         (clk),
    .enable      (!rst_n || (pileup_q != 2'd0)),
    .test_enable (scan_enable),
    .gated_clk   (pileups_clk)
  );

  always_ff @(posedge triggers_clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers <= '0;
    end else begin
      triggers <= triggers + 16'd1;
    end
  end

  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events + 16'd1;
    end
  end

  always_ff @(posedge pileups_clk or negedge rst_n) begin
    if (!rst_n) begin
      pileups <= '0;
    end else begin
      pileups <= pileups + 16'(pileup_q);
    end
  end

  // READ MUX
  logic [15:0] read_value;

  always_comb begin
    unique case (addr_q)
      ADDR_FAST_RISE:      read_value = 16'(rise_q);
      ADDR_FAST_FLAT:      read_value = 16'(flat_q);
      ADDR_THRESHOLD:      read_value = threshold;
      ADDR_PILEUP:         read_value = pileup_length;
      ADDR_RAMP_THRESHOLD: read_value = ramp_threshold;
      ADDR_VETO:           read_value = veto_length;
      ADDR_BASELINE_SHIFT: read_value = {12'd0, baseline_shift};
      ADDR_ENERGY_SHIFT:   read_value = {12'd0, energy_shift};
      ADDR_STATUS:         read_value = {12'd0, status_pileup, status_refill, status_veto, status_dead};
      ADDR_TRIGGERS:       read_value = triggers;
      ADDR_EVENTS:         read_value = events;
      ADDR_PILEUPS:        read_value = pileups;
      default:             read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
