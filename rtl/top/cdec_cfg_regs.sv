// Configuration registers

module cdec_cfg_regs (
  // Register port
  input  logic              cfg_clk,
  input  logic              cfg_rst_n_sync,
  input  logic              cfg_req,
  output logic              cfg_ack,
  input  logic              cfg_write,
  input  logic [5:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,

  // Core copies
  input  logic              clk,
  // Clears the core-reset synchronizer on cfg_clk asynchronously and the core side synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n_sync,
  /* verilator lint_on SYNCASYNCNET */
  output logic [3:0]        part_enable,
  output logic [31:0]       header_base,
  output logic [15:0][31:0] clear_color,

  // Reset sequence and status
  output logic              sweep_start,
  input  logic              sweeping,
  input  logic              idle,
  output logic              sequence_done
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] HEADER_BASE = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_CORE,
    PORT_WAIT_IMAGE,
    PORT_WAIT_RELEASE
  } port_state_t;

  // Pin registers
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // Crossings
  logic core_alive;
  logic hold_request;
  logic hold_invalidate;
  logic [4:0] hold_address;
  logic hold_ack;
  logic hold_ack_cfg;
  logic hold_request_core;
  logic image_need;
  logic image_need_cfg;
  logic ready_cfg;
  logic idle_cfg;
  logic sweeping_cfg;

  // Follow the core's reset with a reset synchronizer
  // It clears at once when the core's reset asserts, however short the
  // pulse, so no request is raised into a core that is already in reset.
  // This side's own reset does not touch it.
  cdec_reset_sync u_core_alive (
    .clk(cfg_clk),
    .rst_n(rst_n_sync),
    .sync_rst_n(core_alive)
  );

  // The bit synchronizers have no reset, so that each side reads the other's
  // true state in the first cycle after its own reset ends.
  cdec_bit_sync u_hold_ack (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(hold_ack),
    .data_out(hold_ack_cfg)
  );

  cdec_bit_sync u_image_need (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(image_need),
    .data_out(image_need_cfg)
  );

  cdec_bit_sync u_ready (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(sequence_done),
    .data_out(ready_cfg)
  );

  // Register the status levels before they cross
  // Both are decoded from several core flops, and a synchronizer must see
  // one flop, or a glitch of the decode can be captured.
  logic idle_status;
  logic sweeping_status;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      idle_status <= 1'b1;
      sweeping_status <= 1'b0;
    end else begin
      idle_status <= idle;
      sweeping_status <= sweeping;
    end
  end

  cdec_bit_sync u_idle (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(idle_status),
    .data_out(idle_cfg)
  );

  cdec_bit_sync u_sweeping (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .data_in(sweeping_status),
    .data_out(sweeping_cfg)
  );

  cdec_bit_sync u_hold_request (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(hold_request),
    .data_out(hold_request_core)
  );

  // Register file
  logic [3:0]        part_enable_register;
  logic [31:0]       header_base_register;
  logic [15:0][31:0] clear_color_register;
  port_state_t       port_state;
  logic              port_write;
  logic              known;
  logic              invalidate;
  logic              image_start;
  logic [31:0]       read_data;

  assign port_write = port_state == PORT_IDLE && request && !cfg_ack && write && !hold_ack_cfg;
  assign known = address == CONTROL || address == HEADER_BASE || address[5:4] == 2'b01;
  assign invalidate = (address == CONTROL && write_data[0]) || address == HEADER_BASE;

  // Clear the registers one edge after the request falls
  // cfg_rst_n drops a request in flight at its first edge and clears the
  // registers at the next, so a copy that the core is still taking sees them
  // unchanged.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      if (!hold_request) begin
        part_enable_register <= 4'hF;
        header_base_register <= 32'd0;
        clear_color_register <= '0;
      end
    end else if (port_write) begin
      if (address == CONTROL) begin
        part_enable_register <= write_data[7:4];
      end
      if (address == HEADER_BASE) begin
        header_base_register <= write_data;
      end
      if (address[5:4] == 2'b01) begin
        clear_color_register[address[3:0]] <= write_data;
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (address == CONTROL) begin
      read_data = {24'd0, part_enable_register, 4'd0};
    end else if (address == HEADER_BASE) begin
      read_data = header_base_register;
    end else if (address == STATUS) begin
      read_data = {29'd0, sweeping_cfg, idle_cfg, ready_cfg};
    end else if (address[5:4] == 2'b01) begin
      read_data = clear_color_register[address[3:0]];
    end
  end

  // Port handshake
  // A known write holds the register file and its address until the core
  // acknowledges. A request that the core's reset drops completes the write
  // at once, because the core fetches the whole image after its reset.
  logic acknowledge;
  logic read;

  assign read = port_state == PORT_IDLE && request && !cfg_ack && !write;
  assign image_start = port_state == PORT_IDLE && image_need_cfg && core_alive && !hold_ack_cfg && !request;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_write && known) begin
            port_state <= PORT_WAIT_CORE;
          end else if (read || port_write) begin
            port_state <= PORT_WAIT_RELEASE;
          end else if (image_start) begin
            port_state <= PORT_WAIT_IMAGE;
          end
        end
        PORT_WAIT_CORE: begin
          if (hold_ack_cfg || !hold_request) begin
            port_state <= PORT_WAIT_RELEASE;
          end
        end
        PORT_WAIT_IMAGE: begin
          if (hold_ack_cfg || !hold_request) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_WAIT_RELEASE: begin
          if (!request) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Drop the request while either side is in reset
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync || !core_alive) begin
      hold_request <= 1'b0;
    end else if ((port_write && known) || image_start) begin
      hold_request <= 1'b1;
    end else if (hold_ack_cfg) begin
      hold_request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_write) begin
      hold_address <= address[4:0];
      hold_invalidate <= invalidate;
    end else if (image_start) begin
      hold_invalidate <= 1'b0;
    end
  end

  assign acknowledge = read || (port_write && !known)
                       || (port_state == PORT_WAIT_CORE && (hold_ack_cfg || !hold_request));

  always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
    if (!cfg_rst_n_sync) begin
      cfg_ack <= 1'b0;
    end else if (acknowledge) begin
      cfg_ack <= 1'b1;
    end else if (port_state == PORT_WAIT_RELEASE && !request) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read) begin
      cfg_rdata <= read_data;
    end
  end

  // Core side: copy the written register, or the whole image after rst_n
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_LOAD,
    CORE_WAIT_SWEEP,
    CORE_ACKED
  } core_state_t;

  core_state_t core_state;
  logic        take;
  logic        load;
  logic [4:0]  load_address;
  logic        load_invalidate;
  logic        load_control;
  logic        load_base;
  logic [15:0] load_color;

  assign take = core_state == CORE_IDLE && hold_request_core;
  assign load = core_state == CORE_LOAD && hold_request_core;
  assign sweep_start = load && load_invalidate;

  // Take the address into core flops, so that the copy enables are timed on clk and gate its clock
  always_ff @(posedge clk) begin
    if (take) begin
      load_address <= hold_address;
      load_invalidate <= hold_invalidate;
    end
  end

  assign load_control = load && (image_need || load_address == CONTROL[4:0]);
  assign load_base = load && (image_need || load_address == HEADER_BASE[4:0]);

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      load_color[index] = load && (image_need || load_address == {1'b1, 4'(index)});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      // Leave reset waiting for the request to fall, so that a request
      // raised before the reset is never taken
      core_state <= CORE_ACKED;
      hold_ack <= 1'b0;
      image_need <= 1'b1;
      part_enable <= 4'hF;
      sequence_done <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_LOAD;
          end
        end
        CORE_LOAD: begin
          if (!hold_request_core) begin
            core_state <= CORE_IDLE;
          end else if (load_invalidate) begin
            core_state <= CORE_WAIT_SWEEP;
          end else begin
            core_state <= CORE_ACKED;
            hold_ack <= 1'b1;
          end
        end
        CORE_WAIT_SWEEP: begin
          if (!hold_request_core) begin
            core_state <= CORE_IDLE;
          end else if (!sweeping) begin
            core_state <= CORE_ACKED;
            hold_ack <= 1'b1;
          end
        end
        CORE_ACKED: begin
          if (!hold_request_core) begin
            core_state <= CORE_IDLE;
            hold_ack <= 1'b0;
          end
        end
      endcase
      if (load) begin
        image_need <= 1'b0;
      end
      if (load_control) begin
        part_enable <= part_enable_register;
      end
      if (!image_need && !sweeping) begin
        sequence_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_base) begin
      header_base <= header_base_register;
    end
    for (int index = 0; index < 16; index++) begin
      if (load_color[index]) begin
        clear_color[index] <= clear_color_register[index];
      end
    end
  end

endmodule
