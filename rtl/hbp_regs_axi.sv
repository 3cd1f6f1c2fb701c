// AXI4-Lite register slave

module hbp_regs_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_ready,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register access on the core clock
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  input  logic        write_known,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_known
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_APPLY,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_FETCH,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   write_turn;

  // Run one transaction at a time. Ready rises only after both valids of a write, or the
  // read valid, were seen, so a write and a read are never accepted in one cycle; when both
  // wait, the kind not served last goes first. AXI holds a valid until its handshake, so
  // each accept state lasts exactly one cycle.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state         <= IDLE;
      write_turn    <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      write_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_ready && s_axi_awvalid && s_axi_wvalid && (write_turn || !s_axi_arvalid)) begin
            state         <= WRITE_ACCEPT;
            write_turn    <= 1'b0;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (core_ready && s_axi_arvalid) begin
            state         <= READ_ACCEPT;
            write_turn    <= 1'b1;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state         <= WRITE_APPLY;
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          write_request <= 1'b1;
        end
        WRITE_APPLY: begin
          state         <= WRITE_RESPONSE;
          write_request <= 1'b0;
          s_axi_bvalid  <= 1'b1;
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state         <= READ_FETCH;
          s_axi_arready <= 1'b0;
        end
        READ_FETCH: begin
          state        <= READ_RESPONSE;
          s_axi_rvalid <= 1'b1;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state        <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the write at its handshake
  always_ff @(posedge axi_clk) begin
    if (state == WRITE_ACCEPT) begin
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata[15:0];
      write_strobe  <= s_axi_wstrb[1:0];
    end
  end

  // Write response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (state == WRITE_APPLY) begin
      s_axi_bresp <= write_known ? OKAY : SLVERR;
    end
  end

  // Capture the read address at its handshake
  always_ff @(posedge axi_clk) begin
    if (state == READ_ACCEPT) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (state == READ_FETCH) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_known ? OKAY : SLVERR;
    end
  end

endmodule
