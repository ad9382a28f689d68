// ------------------------------------------------------------------
// register_bridge.sv
// Register port handshake between clk_reg and clk_core
// ------------------------------------------------------------------

module register_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        init_done,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        start;
  logic        taken;
  logic        req_q;
  logic        data_ready;
  logic        req_s2;
  logic        busy;
  logic        ack_core;
  logic [31:0] rdata_core;
  logic        ack_s2;
  logic [48:0] hold;

  // ------------------------------------------------------------------
  // Requester side (clk_reg)
  // ------------------------------------------------------------------

  // A request is taken only once the acknowledge of the previous one has
  // left the synchronizer, so a late acknowledge from the core cannot
  // answer it.
  assign start = reg_req & ~taken & ~req_q & ~data_ready & ~reg_ack & ~ack_s2;

  // Hold registers load one edge before req_q rises, and reg_rdata one
  // edge before reg_ack rises. A reset arriving at an edge, which some
  // flops may see and others not, is then seen by all of them at the next
  // edge, before a partial load can be requested or acknowledged.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      taken      <= 1'b0;
      req_q      <= 1'b0;
      data_ready <= 1'b0;
      reg_ack    <= 1'b0;
    end
    else begin
      taken      <= start;
      req_q      <= taken | (req_q & ~ack_s2);
      data_ready <= req_q & ack_s2;
      reg_ack    <= data_ready | (reg_ack & reg_req);
    end
  end

  // The reset leaves reg_rdata alone at an edge where reg_ack may rise
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (!data_ready) begin
        reg_rdata <= '0;
      end
    end
    else if (req_q && ack_s2) begin
      reg_rdata <= rdata_core;
    end
  end

  // Hold registers. A register-port reset neither clears nor loads them,
  // because the core side can still take an access from them until it
  // sees req_q fall.
  always_ff @(posedge clk_reg) begin
    if (rst_reg_n && start) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

  synchronizer ack_synchronizer (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (ack_core),
    .data_out (ack_s2)
  );

  // ------------------------------------------------------------------
  // Core side (clk_core)
  // ------------------------------------------------------------------

  synchronizer request_synchronizer (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (req_q),
    .data_out (req_s2)
  );

  // Access cycle, with no access performed before initialisation ends
  assign access = rst_core_n & init_done & req_s2 & ~ack_core & ~busy;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
    end
    else begin
      busy <= access;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack_core <= 1'b0;
    end
    else begin
      ack_core <= req_s2 & (busy | ack_core);
    end
  end

  // Read data has no reset, because an acknowledge already on its way to
  // clk_reg outlives a core reset. A write returns zero.
  always_ff @(posedge clk_core) begin
    if (busy) begin
      rdata_core <= access_write ? 32'd0 : read_data;
    end
  end

  // Hold registers stay still while the core can take an access from them
  assign hold = {access_write, access_address, access_data};

  hold_stable : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !req_s2 || ack_core || hold == $past(hold));

endmodule
