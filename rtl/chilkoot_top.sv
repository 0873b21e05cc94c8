// Top level of the four-link aggregation engine: clocks, links, lanes, spill log, host port and control.
module chilkoot_top
  import desc_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 500_000,     // 10 ms of ctrl_clk, shortened in simulation
  parameter int MDIO_POLL_BITS = 20,            // PHY poll every 2^20 ctrl_clk cycles, shortened in simulation
  parameter int PHY_PULSE_CYCLES = 524_288      // PHY_CONTROL.reset pulse of 10.5 ms, shortened in simulation
) (
  input  logic        osc_clk,

  // LINKS
  input  logic        link0_clk,
  input  logic [7:0]  link0_data,
  output logic        link0_ready,
  input  logic        link1_clk,
  input  logic [7:0]  link1_data,
  output logic        link1_ready,
  input  logic        link2_clk,
  input  logic [7:0]  link2_data,
  output logic        link2_ready,
  input  logic        link3_clk,
  input  logic [7:0]  link3_data,
  output logic        link3_ready,

  // SDRAM
  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm,

  // RGMII AND PHY
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  // BOARD
  output logic [3:0]  led,
  output logic        program_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  // CLOCKS
  logic core_clk;
  logic sdram_clk;
  logic sdram_clk_shifted;
  logic ctrl_clk;
  logic eth_tx_clk;
  logic eth_tx_clk_90;
  logic eth_rx_clk;
  logic pll_a_locked;
  logic pll_b_locked;

  // PLL A: 50 MHz / 2 x 3 on CLKOP gives a 750 MHz VCO. The Trellis PLL
  // calculator picks a 600 MHz VCO here, on which 125 MHz is not available,
  // so the settings are written out. CPHASE = DIV - 1 is no shift, and the
  // SDRAM clock copy is 2 coarse and 7 fine steps (172.5 degrees) late.
  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "75", FREQUENCY_PIN_CLKOS = "125",
     FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "50" *)
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (3),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (10),
    .CLKOP_CPHASE (9),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV   (6),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(7),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV   (15),
    .CLKOS3_CPHASE(14),
    .CLKOS3_FPHASE(0)
  ) pll_a (
    .CLKI        (osc_clk),
    .CLKFB       (core_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (core_clk),
    .CLKOS       (sdram_clk),
    .CLKOS2      (sdram_clk_shifted),
    .CLKOS3      (ctrl_clk),
    .LOCK        (pll_a_locked),
    /* verilator lint_off PINCONNECTEMPTY */
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // PLL B: 50 MHz / 2 x 5 gives a 625 MHz VCO and 125 MHz outputs, the TXC
  // copy 1 coarse and 2 fine steps (90 degrees) late. The oscillator ball
  // has a dedicated path to PLL A only, so PLL B takes it over the fabric.
  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (5),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (2)
  ) pll_b (
    .CLKI        (osc_clk),
    .CLKFB       (eth_tx_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (eth_tx_clk),
    .CLKOS       (eth_tx_clk_90),
    .LOCK        (pll_b_locked),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2      (),
    .CLKOS3      (),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // RESETS
  logic       ctrl_reset;
  logic       core_reset;
  logic       sdram_reset;
  logic       eth_tx_reset;
  logic       eth_rx_reset;
  logic [3:0] soft_reset_domain;
  logic [3:0] soft_reset_link;
  logic       soft_reset_ctrl;
  logic       rxc_present;
  logic       power_up_phy_reset_n;
  logic       shared_in_reset;
  logic       sdram_in_reset;
  logic       domain_abort;
  logic [1:0] pll_locked;
  logic       pll_a_lock_lost;
  logic       clear_status;
  logic [3:0] core_link_reset;
  logic [3:0] lane_reset;
  logic [3:0] expression_reset;
  logic [3:0] parser_reset;
  logic [3:0] spill_link_reset;

  reset_ctrl #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) resets (
    .pll_a_locked    (pll_a_locked),
    .pll_b_locked    (pll_b_locked),
    .osc_clk         (osc_clk),
    .ctrl_clk        (ctrl_clk),
    .core_clk        (core_clk),
    .sdram_clk       (sdram_clk),
    .eth_tx_clk      (eth_tx_clk),
    .eth_rx_clk      (eth_rx_clk),
    .ctrl_reset      (ctrl_reset),
    .core_reset      (core_reset),
    .sdram_reset     (sdram_reset),
    .eth_tx_reset    (eth_tx_reset),
    .eth_rx_reset    (eth_rx_reset),
    .soft_reset      (soft_reset_domain),
    .soft_reset_ctrl (soft_reset_ctrl),
    .shared_in_reset (shared_in_reset),
    .sdram_in_reset  (sdram_in_reset),
    .domain_abort    (domain_abort),
    .pll_locked      (pll_locked),
    .clear_pll_a_lost(clear_status),
    .pll_a_lock_lost (pll_a_lock_lost),
    /* verilator lint_off PINCONNECTEMPTY */
    .rxc_lost        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rxc_present     (rxc_present),
    .core_link_reset (core_link_reset),
    .lane_reset      (lane_reset),
    .expression_reset(expression_reset),
    .parser_reset    (parser_reset),
    .spill_link_reset(spill_link_reset),
    .phy_reset_n     (power_up_phy_reset_n)
  );

  // REGISTER BUS AND SCAN CONTROL
  logic                        bus_request;
  logic                        bus_write;
  logic [23:0]                 bus_address;
  logic [31:0]                 bus_write_data;
  logic                        bus_done;
  logic [31:0]                 bus_read_data;
  logic [1:0]                  bus_status;

  logic [DESC_WORDS-1:0][31:0] desc_words;
  logic [15:0]                 next_scan_id;
  logic                        start_request;
  logic                        start_done;
  logic [1:0]                  start_error;
  logic [3:0]                  host_abort;
  logic                        busy;
  logic                        abort_seen;
  logic [3:0][2:0]             status_state;
  logic [3:0][3:0]             status_cause;

  logic [47:0]                 card_mac;
  logic [31:0]                 card_ip;
  logic [15:0]                 register_port;
  logic [15:0]                 drain_port;
  logic [31:0]                 log_write;
  logic [31:0]                 log_acked;
  logic [31:0]                 drain_idle;
  logic [31:0]                 drain_timeout;

  logic [3:0]                  link_up;
  logic [3:0][2:0]             link_state;
  logic [3:0][3:0]             link_cause;
  logic [3:0][15:0]            link_relocks;
  logic [3:0][31:0]            link_discards;
  logic [3:0]                  link_clock_present;
  logic [3:0]                  link_clock_stable;
  logic [3:0]                  scan_active;
  logic [15:0]                 scan_id;
  logic [8:0]                  row_width;
  logic [3:0]                  link_host_abort;
  logic [3:0]                  link_domain_abort;

  desc_t                       core_desc;
  logic                        lane_clear_start;
  logic [3:0][15:0]            stamp_scan_id;
  logic [3:0]                  drain_link_done;
  logic [3:0]                  drain_link_aborted;
  logic [3:0]                  end_written;
  logic [3:0]                  end_acknowledged;

  logic                        stats_request;
  logic                        stats_write;
  logic [11:0]                 stats_address;
  logic [31:0]                 stats_write_data;
  logic                        stats_done;
  logic [31:0]                 stats_read_data;
  logic [1:0]                  stats_status;
  logic                        flash_request;
  logic                        flash_write;
  logic [11:0]                 flash_address;
  logic [31:0]                 flash_write_data;
  logic                        flash_done;
  logic [31:0]                 flash_read_data;
  logic [1:0]                  flash_status;
  logic                        flash_busy;
  logic                        mdio_request;
  logic                        mdio_write;
  logic [11:0]                 mdio_address;
  logic [31:0]                 mdio_write_data;
  logic                        mdio_done;
  logic [31:0]                 mdio_read_data;
  logic [1:0]                  mdio_status;

  ctrl_regs registers (
    .clk              (ctrl_clk),
    .reset            (ctrl_reset),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_done         (bus_done),
    .bus_read_data    (bus_read_data),
    .bus_status       (bus_status),
    .desc_words       (desc_words),
    .scan_id          (next_scan_id),
    .start_request    (start_request),
    .start_done       (start_done),
    .start_error      (start_error),
    .clear_status     (clear_status),
    .host_abort       (host_abort),
    .busy             (busy),
    .abort_seen       (abort_seen),
    .link_state       (status_state),
    .link_cause       (status_cause),
    .link_up          (link_up),
    .link_relocks     (link_relocks),
    .link_discards    (link_discards),
    .soft_reset_domain(soft_reset_domain),
    .soft_reset_link  (soft_reset_link),
    .soft_reset_ctrl  (soft_reset_ctrl),
    .sdram_in_reset   (sdram_in_reset),
    .pll_locked       (pll_locked),
    .pll_a_lock_lost  (pll_a_lock_lost),
    .flash_busy       (flash_busy),
    .card_mac         (card_mac),
    .card_ip          (card_ip),
    .register_port    (register_port),
    .drain_port       (drain_port),
    .sdram_clk        (sdram_clk),
    .sdram_reset      (sdram_reset),
    .log_write        (log_write),
    .log_acked        (log_acked),
    .drain_idle       (drain_idle),
    .drain_timeout    (drain_timeout),
    .stats_request    (stats_request),
    .stats_write      (stats_write),
    .stats_address    (stats_address),
    .stats_write_data (stats_write_data),
    .stats_done       (stats_done),
    .stats_read_data  (stats_read_data),
    .stats_status     (stats_status),
    .flash_request    (flash_request),
    .flash_write      (flash_write),
    .flash_address    (flash_address),
    .flash_write_data (flash_write_data),
    .flash_done       (flash_done),
    .flash_read_data  (flash_read_data),
    .flash_status     (flash_status),
    .mdio_request     (mdio_request),
    .mdio_write       (mdio_write),
    .mdio_address     (mdio_address),
    .mdio_write_data  (mdio_write_data),
    .mdio_done        (mdio_done),
    .mdio_read_data   (mdio_read_data),
    .mdio_status      (mdio_status),
    .led              (led)
  );

  scan_ctrl scans (
    .ctrl_clk          (ctrl_clk),
    .ctrl_reset        (ctrl_reset),
    .desc_words        (desc_words),
    .next_scan_id      (next_scan_id),
    .start_request     (start_request),
    .start_done        (start_done),
    .start_error       (start_error),
    .clear_status      (clear_status),
    .host_abort        (host_abort),
    .busy              (busy),
    .abort_seen        (abort_seen),
    .status_state      (status_state),
    .status_cause      (status_cause),
    .shared_in_reset   (shared_in_reset),
    .domain_abort      (domain_abort),
    .link_soft_reset   (soft_reset_link),
    .link_up           (link_up),
    .link_state        (link_state),
    .link_cause        (link_cause),
    .scan_active       (scan_active),
    .scan_id           (scan_id),
    .row_width         (row_width),
    .link_host_abort   (link_host_abort),
    .link_domain_abort (link_domain_abort),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_desc         (core_desc),
    .lane_clear_start  (lane_clear_start),
    .sdram_clk         (sdram_clk),
    .sdram_reset       (sdram_reset),
    .stamp_scan_id     (stamp_scan_id),
    .drain_link_done   (drain_link_done),
    .drain_link_aborted(drain_link_aborted),
    .end_written       (end_written),
    .end_acknowledged  (end_acknowledged)
  );

  // LINKS AND LANES
  logic [3:0]       link_clock_pin;
  logic [3:0][7:0]  link_data_pin;
  logic [3:0]       link_ready_pin;

  logic [3:0]       record_valid;
  logic [3:0]       record_ready;
  logic [3:0][35:0] record_word;
  logic [3:0]       record_last;

  logic [3:0]       page_released;
  logic [3:0][12:0] page_rows;
  logic [3:0]       row_passed;

  assign link_clock_pin = {link3_clk, link2_clk, link1_clk, link0_clk};
  assign link_data_pin  = {link3_data, link2_data, link1_data, link0_data};
  assign {link3_ready, link2_ready, link1_ready, link0_ready} = link_ready_pin;

  for (genvar i = 0; i < 4; i++) begin : link
    logic                    page_valid;
    logic                    page_ready;
    logic [63:0]             page_data;
    logic                    page_first;
    logic                    page_last;
    logic [15:0]             page_row_count;
    logic                    page_end_of_scan;

    logic                    row_valid;
    logic                    row_ready;
    logic [63:0]             row_key;
    logic [COLUMNS-1:0][71:0] row_column;
    logic                    row_end;

    logic                    update_valid;
    logic                    update_ready;
    logic [63:0]             update_key;
    logic [1:0][8:0]         update_index;
    logic [SLOTS-1:0][71:0]  update_contribution;
    logic [SLOTS-1:0]        update_mark;
    logic                    update_end;

    link_rx receiver (
      .pin_clock       (link_clock_pin[i]),
      .pin_data        (link_data_pin[i]),
      .pin_ready       (link_ready_pin[i]),
      .ctrl_clk        (ctrl_clk),
      .ctrl_reset      (ctrl_reset),
      .soft_reset      (soft_reset_link[i]),
      .scan_active     (scan_active[i]),
      .scan_id         (scan_id),
      .row_width       (row_width),
      .host_abort      (link_host_abort[i]),
      .domain_abort    (link_domain_abort[i]),
      .status_up       (link_up[i]),
      .status_state    (link_state[i]),
      .status_cause    (link_cause[i]),
      .status_relocks  (link_relocks[i]),
      .status_discards (link_discards[i]),
      /* verilator lint_off PINCONNECTEMPTY */
      .status_ready    (),
      /* verilator lint_on PINCONNECTEMPTY */
      .status_clock_present(link_clock_present[i]),
      .status_clock_stable (link_clock_stable[i]),
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .core_link_reset (core_link_reset[i]),
      .page_valid      (page_valid),
      .page_ready      (page_ready),
      .page_data       (page_data),
      .page_first      (page_first),
      .page_last       (page_last),
      .page_row_count  (page_row_count),
      .page_end_of_scan(page_end_of_scan)
    );

    assign page_released[i] = page_valid && page_ready && page_first;
    assign page_rows[i]     = page_row_count[12:0];
    assign row_passed[i]    = row_valid && row_ready && !row_end;

    row_parser parser (
      .clk           (core_clk),
      .reset         (parser_reset[i]),
      .desc          (core_desc),
      .in_valid      (page_valid),
      .in_ready      (page_ready),
      .in_data       (page_data),
      .in_first      (page_first),
      .in_last       (page_last),
      .in_row_count  (page_row_count),
      .in_end_of_scan(page_end_of_scan),
      .out_valid     (row_valid),
      .out_ready     (row_ready),
      .out_key       (row_key),
      .out_column    (row_column),
      .out_end       (row_end)
    );

    expr_unit expression (
      .clk             (core_clk),
      .reset           (expression_reset[i]),
      .desc            (core_desc),
      .in_valid        (row_valid),
      .in_ready        (row_ready),
      .in_key          (row_key),
      .in_column       (row_column),
      .in_end          (row_end),
      .out_valid       (update_valid),
      .out_ready       (update_ready),
      .out_key         (update_key),
      .out_index       (update_index),
      .out_contribution(update_contribution),
      .out_mark        (update_mark),
      .out_end         (update_end)
    );

    lane aggregation (
      .clk            (core_clk),
      .reset          (lane_reset[i]),
      .desc           (core_desc),
      .in_valid       (update_valid),
      .in_ready       (update_ready),
      .in_key         (update_key),
      .in_index       (update_index),
      .in_contribution(update_contribution),
      .in_mark        (update_mark),
      .in_end         (update_end),
      .clear_start    (lane_clear_start),
      /* verilator lint_off PINCONNECTEMPTY */
      .clear_done     (),
      .flushed        (),
      /* verilator lint_on PINCONNECTEMPTY */
      .rec_valid      (record_valid[i]),
      .rec_ready      (record_ready[i]),
      .rec_word       (record_word[i]),
      .rec_last       (record_last[i])
    );
  end

  // SPILL LOG, DRAIN AND SDRAM
  logic        drain_tx_valid;
  logic        drain_tx_ready;
  logic [7:0]  drain_tx_data;
  logic        drain_tx_last;
  logic [15:0] drain_tx_length;
  logic        ack_valid;
  logic [31:0] ack_next_record;
  logic        frame_sent;
  logic        frame_resent;
  logic        ack_ignored;

  logic [19:0] log_write_slot;
  logic        record_written;
  logic [1:0]  written_link;
  logic [1:0]  written_reason;
  logic [31:0] written_sequence;
  logic        read_request;
  logic        read_accept;
  logic [19:0] read_slot;
  logic [4:0]  read_records;
  logic        read_data_valid;
  logic [31:0] read_data;

  logic        burst_valid;
  logic        burst_ready;
  logic        burst_write;
  logic [23:2] burst_address;
  logic [31:0] burst_write_data;
  logic        burst_write_next;
  logic        sdram_read_valid;
  logic [31:0] sdram_read_data;

  spill_engine spill (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .link_core_reset (lane_reset),
    .sdram_clk       (sdram_clk),
    .sdram_reset     (sdram_reset),
    .link_sdram_reset(spill_link_reset),
    .rec_valid       (record_valid),
    .rec_ready       (record_ready),
    .rec_word        (record_word),
    .rec_last        (record_last),
    .scan_id         (stamp_scan_id),
    .log_write       (log_write),
    .log_write_slot  (log_write_slot),
    .log_acked       (log_acked),
    .record_written  (record_written),
    .written_link    (written_link),
    .written_reason  (written_reason),
    .written_sequence(written_sequence),
    .read_request    (read_request),
    .read_accept     (read_accept),
    .read_slot       (read_slot),
    .read_records    (read_records),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .burst_valid     (burst_valid),
    .burst_ready     (burst_ready),
    .burst_write     (burst_write),
    .burst_address   (burst_address),
    .write_data      (burst_write_data),
    .write_next      (burst_write_next),
    .sdram_read_valid(sdram_read_valid),
    .sdram_read_data (sdram_read_data)
  );

  drain_ctrl drain (
    .sdram_clk       (sdram_clk),
    .sdram_reset     (sdram_reset),
    .link_sdram_reset(spill_link_reset),
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_reset    (eth_tx_reset),
    .eth_rx_clk      (eth_rx_clk),
    .eth_rx_reset    (eth_rx_reset),
    .drain_idle      (drain_idle),
    .drain_timeout   (drain_timeout),
    .link_done       (drain_link_done),
    .link_aborted    (drain_link_aborted),
    .log_write       (log_write),
    .log_write_slot  (log_write_slot),
    .log_acked       (log_acked),
    .record_written  (record_written),
    .written_link    (written_link),
    .written_reason  (written_reason),
    .written_sequence(written_sequence),
    .end_written     (end_written),
    .end_acked       (end_acknowledged),
    /* verilator lint_off PINCONNECTEMPTY */
    .log_emptied     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ack_ignored     (ack_ignored),
    .frame_sent      (frame_sent),
    .frame_resent    (frame_resent),
    .read_request    (read_request),
    .read_accept     (read_accept),
    .read_slot       (read_slot),
    .read_records    (read_records),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .drain_tx_valid  (drain_tx_valid),
    .drain_tx_ready  (drain_tx_ready),
    .drain_tx_data   (drain_tx_data),
    .drain_tx_last   (drain_tx_last),
    .drain_tx_length (drain_tx_length),
    .ack_valid       (ack_valid),
    .ack_next_record (ack_next_record)
  );

  sdram_ctrl memory (
    .clk          (sdram_clk),
    .clk_shifted  (sdram_clk_shifted),
    .reset        (sdram_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .ready        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .burst_valid  (burst_valid),
    .burst_ready  (burst_ready),
    .burst_write  (burst_write),
    .burst_address(burst_address),
    .write_data   (burst_write_data),
    .write_next   (burst_write_next),
    .read_valid   (sdram_read_valid),
    .read_data    (sdram_read_data),
    .sdram_ck     (sdram_ck),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

  // HOST PORT
  eth_port ethernet (
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .eth_rx_clk      (eth_rx_clk),
    .eth_rx_reset    (eth_rx_reset),
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_clk_90   (eth_tx_clk_90),
    .eth_tx_reset    (eth_tx_reset),
    .ctrl_clk        (ctrl_clk),
    .ctrl_reset      (ctrl_reset),
    .card_mac        (card_mac),
    .card_ip         (card_ip),
    .register_port   (register_port),
    .drain_port      (drain_port),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data),
    .bus_status      (bus_status),
    /* verilator lint_off PINCONNECTEMPTY */
    .start_capture   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .drain_tx_valid  (drain_tx_valid),
    .drain_tx_ready  (drain_tx_ready),
    .drain_tx_data   (drain_tx_data),
    .drain_tx_last   (drain_tx_last),
    .drain_tx_length (drain_tx_length),
    /* verilator lint_off PINCONNECTEMPTY */
    .drain_dest_valid(),
    .drain_dest_mac  (),
    .drain_dest_ip   (),
    .drain_dest_port (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ack_valid       (ack_valid),
    .ack_next_record (ack_next_record)
  );

  // STATISTICS
  stats_unit statistics (
    .ctrl_clk          (ctrl_clk),
    .ctrl_reset        (ctrl_reset),
    .unit_request      (stats_request),
    .unit_write        (stats_write),
    .unit_address      (stats_address),
    .unit_write_data   (stats_write_data),
    .unit_done         (stats_done),
    .unit_read_data    (stats_read_data),
    .unit_status       (stats_status),
    .link_state        (status_state),
    .link_cause        (status_cause),
    .link_discards     (link_discards),
    .link_clock_present(link_clock_present),
    .link_clock_stable (link_clock_stable),
    .rxc_present       (rxc_present),
    .pll_locked        (pll_locked),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .page_released     (page_released),
    .page_rows         (page_rows),
    .row_passed        (row_passed),
    .sdram_clk         (sdram_clk),
    .sdram_reset       (sdram_reset),
    .record_written    (record_written),
    .written_link      (written_link),
    .written_reason    (written_reason),
    .log_write         (log_write),
    .log_acked         (log_acked),
    .frame_sent        (frame_sent),
    .frame_resent      (frame_resent),
    .ack_ignored       (ack_ignored)
  );

  // PHY MANAGEMENT
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;
  logic phy_reset_request;

  mdio_master #(.POLL_BITS(MDIO_POLL_BITS), .RESET_PULSE_CYCLES(PHY_PULSE_CYCLES)) management (
    .clk              (ctrl_clk),
    .reset            (ctrl_reset),
    .unit_request     (mdio_request),
    .unit_write       (mdio_write),
    .unit_address     (mdio_address),
    .unit_write_data  (mdio_write_data),
    .unit_done        (mdio_done),
    .unit_read_data   (mdio_read_data),
    .unit_status      (mdio_status),
    .mdc              (phy_mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .phy_int_n        (phy_int_n),
    .phy_reset_n      (phy_reset_n),
    .phy_reset_request(phy_reset_request)
  );

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(phy_mdio));

  assign phy_reset_n = power_up_phy_reset_n && !phy_reset_request;

  // CONFIGURATION FLASH
  // The updater's clock reaches the flash through USRMCLK.
  logic flash_clock;

  flash_updater updater (
    .clk            (ctrl_clk),
    .reset          (ctrl_reset),
    .unit_request   (flash_request),
    .unit_write     (flash_write),
    .unit_address   (flash_address),
    .unit_write_data(flash_write_data),
    .unit_done      (flash_done),
    .unit_read_data (flash_read_data),
    .unit_status    (flash_status),
    .engine_busy    (busy),
    .updater_busy   (flash_busy),
    .spi_clock      (flash_clock),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .flash_wp_n     (flash_wp_n),
    .flash_hold_n   (flash_hold_n),
    .program_n      (program_n)
  );

  USRMCLK configuration_clock (
    .USRMCLKI (flash_clock),
    .USRMCLKTS(1'b0)
  );

endmodule
