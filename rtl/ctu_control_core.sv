module ctu_control_core (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 apb_active,
  input  logic                 config_request,
  input  logic [3:0]           config_port_enable,
  input  logic [23:0]          config_timeout,
  input  logic [1:0]           config_inject_count,
  input  logic [1:0][1:0]      config_inject_kind,
  input  logic [1:0][1:0]      config_inject_bank,
  input  logic                 config_epoch,
  output logic                 config_ack,
  output logic                 core_configured,
  output logic                 core_epoch,
  output logic [3:0]           port_enable,
  output logic                 timeout_tick,
  output logic                 inject_valid,
  output logic [1:0]           inject_kind,
  output logic [1:0]           inject_bank,
  input  logic [3:0]           fence,
  input  logic [3:0]           link_wait,
  input  logic [3:0]           event_unexpected,
  input  logic [3:0]           event_corrected,
  input  logic [3:0]           event_uncorrectable,
  input  logic [3:0]           event_timeout,
  input  logic                 snapshot_ack,
  output logic                 snapshot_request,
  output logic                 snapshot_configured,
  output logic [3:0]           snapshot_fence,
  output logic [3:0]           snapshot_link_wait,
  output logic                 snapshot_epoch,
  output logic [3:0][15:0]     snapshot_count
);

  logic            config_clear;
  logic            config_receive;
  logic            epoch_taken;
  logic [23:0]     timeout;
  logic [23:0]     timeout_count;
  logic            timeout_end;
  logic            inject_second;
  logic [1:0]      second_kind;
  logic [1:0]      second_bank;
  logic [3:0][15:0] event_count;
  logic            snapshot_idle;

  // configuration handshake
  assign config_clear = !core_rst_n || !apb_active;
  assign config_receive = !config_clear && (config_request != config_ack);

  always_ff @(posedge clk) begin
    if (config_clear) begin
      config_ack <= 1'b0;
      core_configured <= 1'b0;
    end else if (config_receive) begin
      config_ack <= config_request;
      core_configured <= 1'b1;
    end
  end

  // epoch, taken from the first transfer after a core reset and held through APB resets
  // While the core is in reset the epoch output is high when the APB side is in reset too, which tells the banks to
  // clear the tag generations instead of advancing them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      epoch_taken <= 1'b0;
      core_epoch <= !apb_active;
    end else if (config_receive && !epoch_taken) begin
      epoch_taken <= 1'b1;
      core_epoch <= config_epoch;
    end
  end

  // applied configuration
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_enable <= 4'hf;
      timeout <= '0;
    end else if (config_receive) begin
      port_enable <= config_port_enable;
      timeout <= config_timeout;
    end
  end

  // timeout tick, counting from 1 to the period
  assign timeout_end = timeout_count >= timeout;

  always_ff @(posedge clk) begin
    if (!core_rst_n || timeout == '0) begin
      timeout_count <= 24'd1;
      timeout_tick <= 1'b0;
    end else if (timeout_end) begin
      timeout_count <= 24'd1;
      timeout_tick <= 1'b1;
    end else begin
      timeout_count <= timeout_count + 24'd1;
      timeout_tick <= 1'b0;
    end
  end

  // error injection, up to two commands a transfer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_valid <= 1'b0;
      inject_kind <= '0;
      inject_bank <= '0;
      inject_second <= 1'b0;
      second_kind <= '0;
      second_bank <= '0;
    end else if (config_receive) begin
      inject_valid <= config_inject_count != 2'd0;
      inject_kind <= config_inject_kind[0];
      inject_bank <= config_inject_bank[0];
      inject_second <= config_inject_count == 2'd2;
      second_kind <= config_inject_kind[1];
      second_bank <= config_inject_bank[1];
    end else if (inject_second) begin
      inject_valid <= 1'b1;
      inject_kind <= second_kind;
      inject_bank <= second_bank;
      inject_second <= 1'b0;
    end else begin
      inject_valid <= 1'b0;
    end
  end

  // event counters
  ctu_control_counter u_unexpected (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (event_unexpected),
    .count  (event_count[0])
  );

  ctu_control_counter u_corrected (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (event_corrected),
    .count  (event_count[1])
  );

  ctu_control_counter u_uncorrectable (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (event_uncorrectable),
    .count  (event_count[2])
  );

  ctu_control_counter u_timeouts (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (event_timeout),
    .count  (event_count[3])
  );

  // status snapshot
  assign snapshot_idle = snapshot_request == snapshot_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_idle) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // the snapshot has no reset, so it stays stable while a request cut by a core reset crosses
  always_ff @(posedge clk) begin
    if (core_rst_n && snapshot_idle) begin
      snapshot_configured <= core_configured;
      snapshot_fence <= fence;
      snapshot_link_wait <= link_wait;
      snapshot_epoch <= core_epoch;
      snapshot_count <= event_count;
    end
  end

endmodule
