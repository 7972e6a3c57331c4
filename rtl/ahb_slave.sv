// AHB-Lite slave and bridge request side

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // NONSEQ and SEQ differ only in bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        bus_req,
  output logic [11:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        irq_core,
  output logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    ERROR
  } state_t;

  state_t     state;
  logic       core_run;
  logic       ack_sync;
  logic       irq_sync;
  logic       irq_rst_n;
  logic [2:0] wait_count;
  logic       address_phase;
  logic       word_access;

  // Sense the core reset in hclk
  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_run)
  );

  // Synchronize acknowledge and interrupt
  sync_2ff u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (bus_ack),
    .data_out (ack_sync)
  );

  sync_2ff u_irq_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (irq_core),
    .data_out (irq_sync)
  );

  // Register the interrupt, cleared by either reset. A gate after the
  // register would give rst_n a combinational path to irq in test mode,
  // where the reset synchronizer is bypassed.
  assign irq_rst_n = hresetn & core_run;

  always_ff @(posedge hclk or negedge irq_rst_n) begin
    if (!irq_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Decode the address phase
  assign address_phase = hsel & hready & htrans[1];
  assign word_access   = (hsize == 3'd2);

  // Count wait states of a bridge transfer. Completion waits for the sixth,
  // because a register access can otherwise end after five when clk_core runs
  // slightly fast. This also discards an acknowledge that is left over from a
  // request cut short by hresetn.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      wait_count <= '0;
    end else if (state == IDLE) begin
      wait_count <= '0;
    end else if (wait_count != 3'd5) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Run the transfer state machine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      bus_req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp     <= 1'b0;
          hreadyout <= 1'b1;
          if (address_phase) begin
            hreadyout <= 1'b0;
            if (word_access && core_run) begin
              state <= PENDING;
            end else begin
              hresp <= 1'b1;
              state <= ERROR;
            end
          end
        end

        PENDING: begin
          if (!core_run) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!ack_sync) begin
            bus_req <= 1'b1;
            state   <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_run) begin
            bus_req <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end else if (ack_sync && wait_count == 3'd5) begin
            bus_req   <= 1'b0;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end

        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // Capture the address phase. The request fields have no reset, because the
  // core can still take them for two of its cycles after hresetn drops bus_req.
  // They also hold while hresetn is low, so that an address phase driven
  // during the reset cannot change a request that the core is still taking.
  always_ff @(posedge hclk) begin
    if (hresetn && state == IDLE && address_phase) begin
      bus_addr  <= haddr;
      bus_write <= hwrite;
    end
  end

  // Capture write data as the request rises, once the last acknowledge fell
  always_ff @(posedge hclk) begin
    if (state == PENDING && !ack_sync) begin
      bus_wdata <= hwdata;
    end
  end

  // Take read data while the acknowledge is seen
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == REQUEST && ack_sync && wait_count == 3'd5 && !bus_write) begin
      hrdata <= bus_rdata;
    end
  end

  // Check the handshake
  property request_held_p;
    @(posedge hclk) disable iff (!hresetn)
      bus_req && $past(bus_req) |-> $stable(bus_addr) && $stable(bus_write) && $stable(bus_wdata);
  endproperty

  property request_after_release_p;
    @(posedge hclk) disable iff (!hresetn)
      bus_req && !$past(bus_req) |-> !$past(ack_sync) && $past(core_run);
  endproperty

  property fields_held_in_reset_p;
    @(posedge hclk) !hresetn |=> $stable(bus_addr) && $stable(bus_write) && $stable(bus_wdata);
  endproperty

  assert property (request_held_p);
  assert property (request_after_release_p);
  assert property (fields_held_in_reset_p);

endmodule
