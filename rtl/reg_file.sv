module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_write,
  input  logic        host_read,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_rvalid,
  output logic [4:0]  soft_reset,
  output logic [47:0] cfg_mac,
  output logic [7:0]  cfg_stq_threshold,
  output logic [1:0]  prot_steer,
  input  logic [1:0]  prot_span_fail,
  input  logic [1:0]  prot_degrade,
  input  logic [1:0]  prot_wrap_state_east,
  input  logic [1:0]  prot_wrap_state_west,
  input  logic        prot_request_pending,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        bist_pass,
  input  logic [10:0] bist_result,
  output logic        steer_write,
  output logic        steer_read,
  output logic [8:0]  steer_addr,
  output logic [63:0] steer_wdata,
  input  logic        steer_busy,
  input  logic [63:0] steer_rdata,
  input  logic        steer_rdata_valid,
  input  logic [15:0] evt_ringlet0,
  input  logic [15:0] evt_ringlet1,
  input  logic [3:0]  evt_client,
  input  logic        evt_add_dropped,
  input  logic [5:0]  irq_event,
  output logic        irq_n
);

  // the revision byte is the all-layer revision over the metal revision
  localparam logic [23:0] CHIP_ID = 24'h52_5052;
  localparam logic [3:0] BASE_REVISION = 4'h5;
  localparam logic [3:0] METAL_REVISION = 4'h0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_MAC_LO = 8'h02;
  localparam logic [7:0] ADDR_MAC_HI = 8'h03;
  localparam logic [7:0] ADDR_STQ_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_PROT_CTRL = 8'h05;
  localparam logic [7:0] ADDR_PROT_STATUS = 8'h06;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h07;
  localparam logic [7:0] ADDR_IRQ_MASK = 8'h08;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h09;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h0a;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h0b;
  localparam logic [7:0] ADDR_STEER_ADDR = 8'h0c;
  localparam logic [7:0] ADDR_STEER_DATA_LO = 8'h0d;
  localparam logic [7:0] ADDR_STEER_DATA_HI = 8'h0e;
  localparam logic [7:0] ADDR_STEER_CMD = 8'h0f;

  logic [4:0]  control;
  logic [5:0]  irq_status;
  logic [5:0]  irq_mask;
  logic [8:0]  prot_status;
  logic        steer_pending;
  logic        steer_command;
  logic [31:0] ringlet_events;
  logic        ringlet_load;
  logic [3:0]  client_events;
  logic [31:0] ringlet_clear;
  logic [3:0]  client_clear;
  logic        dropped_event;
  logic [31:0] abandoned_plus_one;
  logic [31:0] abandoned_plus_two;
  logic [31:0][31:0] ringlet_count;
  logic [3:0][31:0]  client_count;
  logic [31:0] read_value;
  logic [7:0]  revision;

  revision_cells #(
    .VALUE ({BASE_REVISION, METAL_REVISION})
  ) u_revision (
    .revision (revision)
  );

  function automatic logic written(input logic [7:0] addr);
    return host_write && (host_addr == addr);
  endfunction

  // control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      cfg_mac <= '0;
      cfg_stq_threshold <= 8'h20;
      prot_steer <= '0;
      irq_mask <= '0;
    end else begin
      if (written(ADDR_CONTROL)) begin
        control <= host_wdata[4:0];
      end
      if (written(ADDR_MAC_LO)) begin
        cfg_mac[31:0] <= host_wdata;
      end
      if (written(ADDR_MAC_HI)) begin
        cfg_mac[47:32] <= host_wdata[15:0];
      end
      if (written(ADDR_STQ_THRESHOLD)) begin
        cfg_stq_threshold <= host_wdata[7:0];
      end
      if (written(ADDR_PROT_CTRL)) begin
        prot_steer <= host_wdata[1:0];
      end
      if (written(ADDR_IRQ_MASK)) begin
        irq_mask <= host_wdata[5:0];
      end
    end
  end

  // the datapath stays in reset while bist runs, even if CONTROL[4] is
  // cleared, so no functional access reaches a macro in bist mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= '0;
    end else begin
      soft_reset <= {control[4] || bist_busy, control[3:0]};
    end
  end

  // interrupts, an event in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (written(ADDR_IRQ_STATUS)) begin
      irq_status <= (irq_status & ~host_wdata[5:0]) | irq_event;
    end else begin
      irq_status <= irq_status | irq_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= !(|(irq_status & irq_mask));
    end
  end

  // bist start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= written(ADDR_BIST_CTRL) && host_wdata[0];
    end
  end

  // steering table access is refused while a command is in flight and
  // while bist owns the macro; write wins when both command bits are set
  assign steer_pending = steer_busy || steer_write || steer_read;
  assign steer_command = host_write && (host_addr == ADDR_STEER_CMD) && !steer_pending && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_write <= 1'b0;
      steer_read <= 1'b0;
    end else begin
      steer_write <= steer_command && host_wdata[0];
      steer_read <= steer_command && !host_wdata[0] && host_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_addr <= '0;
    end else if (written(ADDR_STEER_ADDR)) begin
      steer_addr <= host_wdata[8:0];
    end
  end

  // read data returned by the table overrides a host write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_wdata <= '0;
    end else if (steer_rdata_valid) begin
      steer_wdata <= steer_rdata;
    end else begin
      if (written(ADDR_STEER_DATA_LO)) begin
        steer_wdata[31:0] <= host_wdata;
      end
      if (written(ADDR_STEER_DATA_HI)) begin
        steer_wdata[63:32] <= host_wdata;
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : gen_ringlet_clear
    assign ringlet_clear[i] = host_write && (host_addr == 8'h20 + 8'(i));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_client_clear
    assign client_clear[i] = host_write && (host_addr == 8'h40 + 8'(i));
  end

  // The ringlet stage loads only while a pulse is at its input or still held. Every event port is
  // driven by a register, so this enable reaches the stage's clock gate early in the cycle.
  assign ringlet_load = |{evt_ringlet1, evt_ringlet0} || |ringlet_events;

  // event pulses are registered first because they come from every part
  // of the die; a pulse at the port in the cycle of a clearing write is
  // dropped there, so the write wins as if the counter took it directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ringlet_events <= '0;
    end else if (ringlet_load) begin
      ringlet_events <= {evt_ringlet1, evt_ringlet0} & ~ringlet_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      client_events <= '0;
      dropped_event <= 1'b0;
    end else begin
      client_events <= evt_client & ~client_clear;
      dropped_event <= evt_add_dropped && !client_clear[1];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : gen_ringlet_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ringlet_count[i] <= '0;
      end else if (ringlet_clear[i]) begin
        ringlet_count[i] <= '0;
      end else if (ringlet_events[i]) begin
        ringlet_count[i] <= ringlet_count[i] + 32'd1;
      end
    end
  end

  // add_abandoned can take two increments in one cycle
  assign abandoned_plus_one = client_count[1] + 32'd1;
  assign abandoned_plus_two = client_count[1] + 32'd2;

  for (genvar i = 0; i < 4; i++) begin : gen_client_count
    if (i == 1) begin : gen_two_sources
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          client_count[i] <= '0;
        end else if (client_clear[i]) begin
          client_count[i] <= '0;
        end else if (client_events[i] && dropped_event) begin
          client_count[i] <= abandoned_plus_two;
        end else if (client_events[i] || dropped_event) begin
          client_count[i] <= abandoned_plus_one;
        end
      end
    end else begin : gen_one_source
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          client_count[i] <= '0;
        end else if (client_clear[i]) begin
          client_count[i] <= '0;
        end else if (client_events[i]) begin
          client_count[i] <= client_count[i] + 32'd1;
        end
      end
    end
  end

  // read mux
  assign prot_status = {prot_request_pending, prot_wrap_state_west, prot_wrap_state_east, prot_degrade[1], prot_degrade[0], prot_span_fail[1], prot_span_fail[0]};

  // The read multiplexer has two registered levels. The counters are picked
  // within groups of eight at the read edge, and the group or any other
  // register one cycle later, which the SPI transfer leaves ample time for.
  logic [3:0][31:0] read_group;
  logic [7:0]       read_addr;
  logic             read_pending;

  always_ff @(posedge clk) begin
    if (host_read) begin
      for (int g = 0; g < 4; g++) begin
        read_group[g] <= ringlet_count[{2'(g), host_addr[2:0]}];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= host_read;
      if (host_read) begin
        read_addr <= host_addr;
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID: read_value = {CHIP_ID, revision};
      ADDR_CONTROL: read_value[4:0] = control;
      ADDR_MAC_LO: read_value = cfg_mac[31:0];
      ADDR_MAC_HI: read_value[15:0] = cfg_mac[47:32];
      ADDR_STQ_THRESHOLD: read_value[7:0] = cfg_stq_threshold;
      ADDR_PROT_CTRL: read_value[1:0] = prot_steer;
      ADDR_PROT_STATUS: read_value[8:0] = prot_status;
      ADDR_IRQ_STATUS: read_value[5:0] = irq_status;
      ADDR_IRQ_MASK: read_value[5:0] = irq_mask;
      ADDR_BIST_STATUS: read_value[3:0] = {bist_pass, bist_refused, bist_done, bist_busy};
      ADDR_BIST_RESULT: read_value[10:0] = bist_result;
      ADDR_STEER_ADDR: read_value[8:0] = steer_addr;
      ADDR_STEER_DATA_LO: read_value = steer_wdata[31:0];
      ADDR_STEER_DATA_HI: read_value = steer_wdata[63:32];
      ADDR_STEER_CMD: read_value[0] = steer_pending;
      default: begin
        if (read_addr[7:5] == 3'b001) begin
          read_value = read_group[read_addr[4:3]];
        end
        if (read_addr[7:2] == 6'b010000) begin
          read_value = client_count[read_addr[1:0]];
        end
      end
    endcase
  end

  // read register, held until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
      host_rvalid <= 1'b0;
    end else begin
      host_rvalid <= read_pending;
      if (read_pending) begin
        host_rdata <= read_value;
      end
    end
  end

endmodule
