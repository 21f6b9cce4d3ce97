// Reduced A24/D16 VME slave (DS0*, WRITE*, DTACK* and SYSRESET* only).
// DS0* is synchronized and taken as asserted after two equal samples, by which time
// address, WRITE* and write data have long been stable and are sampled directly.
// Each access goes to the register bus with a tag bit, and an acknowledge whose tag
// does not match the current access is dropped. If the register bus does not answer
// within BUS_WAIT cycles the access completes anyway (read data 0xDEAD, timeout
// flagged), so DTACK* always follows DS0* within 14 cycles. bus_open is high while the
// slave waits for a cycle. A memory unit can then take the address straight from the
// pins, because they have been stable for two cycles when the slave starts an access,
// and keep it while bus_open is low.
// Flops set by DS0* itself catch every high between two samples, however short, so
// the slave sees every rise that ends a cycle. A cycle is lost, and ends, once DS0*
// has been high at all after its start, and an access whose DS0* rose before its start
// edge is dropped. DTACK* and the buffer's drive onto the bus are gated with the DS0*
// pin and its catcher as well, so neither can start after the master has given up, and
// a lost read's turn-round is unwound at once. A DTACK* that has gone low is held until
// DS0* has been seen high twice, however soon the master raises it.
module vme_slave #(
    parameter BUS_WAIT = 6
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [4:0]  ga_slot,

    // bus pins
    input  wire [23:1] vme_a,
    input  wire        vme_ds0_n,
    input  wire        vme_write_n,
    input  wire        vme_sysreset_n,
    output wire        vme_dtack_oe,
    input  wire [15:0] vme_d_in,
    output reg  [15:0] vme_d_out,
    output reg         vme_d_oe,
    output reg         vme_buf_dir,
    output wire        vme_buf_oe_n,

    // system reset to the oscillator domain
    output wire        sys_reset,

    // register bus
    output reg  [17:0] bus_addr,
    output wire        bus_open,
    output reg  [15:0] bus_wdata,
    output wire        bus_we,
    output wire        bus_re,
    output reg         bus_tag,
    input  wire [15:0] bus_rdata,
    input  wire        bus_ack,
    input  wire        bus_ack_tag,

    output reg         ev_timeout,
    output reg         ev_access
);

    // System reset, asserted after two low samples
    (* ASYNC_REG = "TRUE" *) reg [2:0] sysreset_sync;

    initial sysreset_sync = 3'b111;

    always @(posedge clk)
        sysreset_sync <= {sysreset_sync[1:0], vme_sysreset_n};

    assign sys_reset = !sysreset_sync[2] && !sysreset_sync[1];

    // Data strobe
    (* ASYNC_REG = "TRUE" *) reg [1:0] ds_sync;
    reg ds_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ds_sync <= 2'b00;
            ds_last <= 1'b0;
        end else begin
            ds_sync <= {ds_sync[0], !vme_ds0_n};
            ds_last <= ds_sync[1];
        end

    wire ds_on  = ds_sync[1] && ds_last;
    wire ds_off = !ds_sync[1] && !ds_last;

    // High catchers
    // DS0* sets both. ds_caught is cleared by the next edge at which DS0* is low, so its
    // sample ds_rose is high after every edge that follows a high of any length, and has
    // a cycle less two LUT levels to settle, like ds_sync[0]. ds_kept stays set to the
    // end of the cycle and gates the pins, so that a high that has come and gone before
    // the next edge still keeps DTACK* and the buffer off, with no flop changing under
    // the gate when the samples take over.
    reg [2:0] state;
    reg ds_caught;
    reg ds_kept;
    (* ASYNC_REG = "TRUE" *) reg ds_rose;

    localparam [2:0] IDLE = 3'd0;

    always @(posedge clk or posedge vme_ds0_n)
        if (vme_ds0_n)
            ds_caught <= 1'b1;
        else
            ds_caught <= 1'b0;

    always @(posedge clk or posedge vme_ds0_n)
        if (vme_ds0_n)
            ds_kept <= 1'b1;
        else
            ds_kept <= ds_kept && state != IDLE;

    always @(posedge clk or posedge rst)
        if (rst)
            ds_rose <= 1'b1;
        else
            ds_rose <= ds_caught;

    // DS0* high at the newest sample or at any time in the cycle before it
    wire ds_high = !ds_sync[0] || ds_rose;

    // Lost cycles
    reg gone;
    reg held;
    reg dtack_on;
    reg buffer_off;

    wire lost = gone || ds_high;
    wire live = held || (!vme_ds0_n && !ds_kept && !lost);

    // DTACK* held
    // Set from the pin through logic as soon as DTACK* is driven, because the master may
    // raise DS0* before the next edge. A set that races a DS0* rise can leave the flop
    // metastable, and it then has the rest of the cycle to settle before ACK reads it.
    wire dtack_driven = dtack_on && !vme_ds0_n && !ds_kept && !lost;

    // DS0* reaches both pins through logic alone here, so that DTACK* and the read drive
    // stop as soon as the master raises it (doc/timing.rst, VME bus).
    assign vme_dtack_oe = dtack_on && live;
    assign vme_buf_oe_n = buffer_off || (vme_buf_dir && !live);

    // Cycle states
    localparam [2:0] WAIT    = 3'd1,
                     TURN    = 3'd2,
                     DRIVE   = 3'd3,
                     ENABLE  = 3'd4,
                     ACK     = 3'd5,
                     RELEASE = 3'd6,
                     OTHER   = 3'd7;

    reg       write;
    reg [3:0] wait_count;

    wire selected = vme_a[23:19] == ga_slot;
    wire ack_ok   = bus_ack && bus_ack_tag == bus_tag;

    assign bus_open = state == IDLE;

    // An access whose DS0* was high at its start edge or in the cycle before goes no
    // further, because the master may have moved its lines by then.
    reg write_strobe;
    reg read_strobe;

    assign bus_we = write_strobe && !ds_high;
    assign bus_re = read_strobe && !ds_high;

    always @(posedge clk or posedge dtack_driven)
        if (dtack_driven)
            held <= 1'b1;
        else if (rst || (state == ACK && ds_off))
            held <= 1'b0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= IDLE;
            write        <= 1'b0;
            wait_count   <= 4'd0;
            bus_addr     <= 18'd0;
            bus_wdata    <= 16'd0;
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
            bus_tag      <= 1'b0;
            gone         <= 1'b0;
            dtack_on     <= 1'b0;
            buffer_off   <= 1'b0;
            vme_d_out    <= 16'd0;
            vme_d_oe     <= 1'b0;
            vme_buf_dir  <= 1'b0;
            ev_timeout   <= 1'b0;
            ev_access    <= 1'b0;
        end else begin
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
            ev_timeout   <= 1'b0;
            ev_access    <= 1'b0;

            // any high after the two samples that started the cycle
            gone <= (gone && state != IDLE) || ds_high;

            // A cycle ends on a high, which gone still holds in the first idle cycle, so
            // nothing starts then. The memories, which take the address from the pins
            // while the slave is idle, have it a cycle before every request. A cycle
            // already lost when it would start makes no access, since the master may
            // have moved the address, and the slave stays idle for the next one.
            case (state)
                IDLE:
                    if (ds_on) begin
                        if (selected && !lost) begin
                            write        <= !vme_write_n;
                            bus_addr     <= vme_a[18:1];
                            bus_wdata    <= vme_d_in;
                            write_strobe <= !vme_write_n;
                            read_strobe  <= vme_write_n;
                            bus_tag      <= !bus_tag;
                            wait_count   <= 4'd0;
                            ev_access    <= 1'b1;
                            state        <= WAIT;
                        end else if (!lost) begin
                            state <= OTHER;
                        end
                    end

                // Register bus answer, or the local time limit. A cycle lost in the first
                // of these cycles had its strobes dropped, and one lost later has passed the
                // cycle in which a write strobes the memories, so either can leave at once.
                WAIT:
                    if (lost) begin
                        state <= IDLE;
                    end else if (ack_ok || wait_count == BUS_WAIT - 1) begin
                        vme_d_out  <= ack_ok ? bus_rdata : 16'hDEAD;
                        ev_timeout <= !ack_ok;
                        if (write) begin
                            dtack_on <= 1'b1;
                            state    <= ACK;
                        end else begin
                            buffer_off <= 1'b1;
                            state      <= TURN;
                        end
                    end else begin
                        wait_count <= wait_count + 4'd1;
                    end

                // read: turn the data buffer round with its outputs off
                TURN:
                    if (lost) begin
                        buffer_off <= 1'b0;
                        state      <= IDLE;
                    end else begin
                        vme_buf_dir <= 1'b1;
                        vme_d_oe    <= 1'b1;
                        state       <= DRIVE;
                    end

                DRIVE:
                    if (lost) begin
                        vme_buf_dir <= 1'b0;
                        vme_d_oe    <= 1'b0;
                        state       <= RELEASE;
                    end else begin
                        buffer_off <= 1'b0;
                        state      <= ENABLE;
                    end

                ENABLE:
                    if (lost) begin
                        buffer_off <= 1'b1;
                        state      <= RELEASE;
                    end else begin
                        dtack_on <= 1'b1;
                        state    <= ACK;
                    end

                // Hold DTACK* until DS0* has been seen high twice, or drop it now if it
                // never went low.
                ACK:
                    if (ds_off || (lost && !held)) begin
                        dtack_on <= 1'b0;
                        if (vme_buf_dir) begin
                            buffer_off <= 1'b1;
                            state      <= RELEASE;
                        end else begin
                            state <= IDLE;
                        end
                    end

                // Put the buffer back towards the FPGA, one step a cycle: it enters off,
                // is turned, then switched on.
                RELEASE:
                    if (vme_buf_dir) begin
                        vme_buf_dir <= 1'b0;
                        vme_d_oe    <= 1'b0;
                    end else begin
                        buffer_off <= 1'b0;
                        state      <= IDLE;
                    end

                // another board's cycle
                default:
                    if (lost)
                        state <= IDLE;
            endcase
        end

endmodule
