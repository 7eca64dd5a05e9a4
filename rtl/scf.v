// SCF top: SLC cache write stager and fold scheduler.
// The block takes host write descriptors, tracks which units of each stripe are
// still valid, and refolds the oldest stripe's survivors into 32-unit program
// units. It moves descriptors only; every unit registers its own ports.

module scf (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,

  input         host_valid,
  output        host_ready,
  input  [63:0] host_desc,
  input         inv_valid,
  output        inv_ready,
  input  [17:0] inv_unit,
  output        map_valid,
  input         map_ready,
  output [63:0] map_data,

  output        ch0_prog_valid,
  output [17:0] ch0_prog_unit,
  output [63:0] ch0_prog_desc,
  input         ch0_prog_credit,
  output        ch0_cmd_valid,
  output [47:0] ch0_cmd,
  input         ch0_cmd_credit,
  input         ch0_cpl_valid,
  input  [63:0] ch0_cpl,

  output        ch1_prog_valid,
  output [17:0] ch1_prog_unit,
  output [63:0] ch1_prog_desc,
  input         ch1_prog_credit,
  output        ch1_cmd_valid,
  output [47:0] ch1_cmd,
  input         ch1_cmd_credit,
  input         ch1_cpl_valid,
  input  [63:0] ch1_cpl,

  output        ch2_prog_valid,
  output [17:0] ch2_prog_unit,
  output [63:0] ch2_prog_desc,
  input         ch2_prog_credit,
  output        ch2_cmd_valid,
  output [47:0] ch2_cmd,
  input         ch2_cmd_credit,
  input         ch2_cpl_valid,
  input  [63:0] ch2_cpl,

  output        ch3_prog_valid,
  output [17:0] ch3_prog_unit,
  output [63:0] ch3_prog_desc,
  input         ch3_prog_credit,
  output        ch3_cmd_valid,
  output [47:0] ch3_cmd,
  input         ch3_cmd_credit,
  input         ch3_cpl_valid,
  input  [63:0] ch3_cpl,

  input         ring_in_valid,
  input  [47:0] ring_in,
  output        ring_out_valid,
  output [47:0] ring_out,
  input  [5:0]  ring_node_id,

  input         scan_en,
  input         test_mode,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // Gather width W. Four of the accepted 4 to 16 brings the cell count
  // nearest the planned 50,000 (runs/trial_synthesis.rst).
  localparam GATHER_WIDTH = 4;

  // Resets
  wire core_port_rst;
  wire core_rst;
  wire ring_port_rst;
  wire ring_rst;
  wire port_hold;
  wire logic_hold;
  wire unit_port_rst = core_port_rst | port_hold;
  wire unit_rst = core_rst | logic_hold;

  scf_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .port_rst  (core_port_rst),
    .rst       (core_rst)
  );

  scf_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .port_rst  (ring_port_rst),
    .rst       (ring_rst)
  );

  // BIST broadcast and fail bits
  wire [15:0] bist_ctl;
  wire [17:0] bist_fail;

  // Programming window
  wire        open_valid;
  wire        open_slot;
  wire [7:0]  open_stripe;
  wire [3:0]  set_valid;
  wire [71:0] set_unit;
  wire [7:0]  win_set_done;
  wire [7:0]  win_set_slot;
  wire [7:0]  win_set_changed;
  wire [7:0]  win_inv_changed;
  wire [7:0]  win_inv_slot;
  wire        retire_valid;
  wire        retire_slot;
  wire [7:0]  retire_ack;
  wire        vbm_dec_valid;
  wire        dec_hold;
  wire [7:0]  vbm_dec_stripe;
  wire        dec_valid;
  wire [7:0]  dec_stripe;
  wire        close_valid;
  wire [7:0]  close_stripe;
  wire [10:0] close_count;

  // Stripe pool
  wire        init_done;
  wire [8:0]  free_stripes;
  wire        stripe_open;

  // Scan and extraction
  wire        scan_valid;
  wire [7:0]  scan_stripe;
  wire        scan_done;
  wire        scan_hold;
  wire [2:0]  group_sel;
  wire [127:0] group_bits;
  wire        row_taken;
  wire        row_end;
  wire [7:0]  row_stripe;
  wire [10:0] row_survivors;
  wire        more_rows;
  wire        scan_cycles_valid;
  wire [10:0] scan_cycles;

  // Survivors
  wire        surv_valid;
  wire        surv_ready;
  wire [17:0] surv_unit;
  wire [5:0]  surv_pu;
  wire [4:0]  surv_pos;
  wire        surv_close;

  // Recheck
  wire        rck_valid;
  wire [17:0] rck_unit;
  wire        rck_hit;

  // Records
  wire        rec_valid;
  wire [63:0] rec_data;
  wire        mapq_room;
  wire        rec_left;
  wire [7:0]  rec_stripe;
  wire        rec_update;

  // A row scan that has waited long behind rechecks holds the record pipeline's entry for
  // a cycle, which frees every bank's port two cycles later
  wire        fold_room = mapq_room & ~scan_hold;

  // Program queues
  wire [3:0]  progq_push;
  wire [63:0] progq_desc;
  wire [3:0]  progq_ready;

  // Policy, status and events
  wire        fold_enable;
  wire [8:0]  fold_low;
  wire [8:0]  fold_high;
  wire [15:0] guard_cycles;
  wire        folding;
  wire [7:0]  head_stripe;
  wire [7:0]  fold_stripe;
  wire        stripe_freed;
  wire        stripe_empty;
  wire [7:0]  tail_stripe;
  wire        host_accepted;
  wire        inv_accepted;

  // Register access from the ring bridge
  wire        acc_next;
  wire [7:0]  acc_next_addr;
  wire        acc_valid;
  wire        acc_write;
  wire [31:0] acc_wdata;
  wire [31:0] acc_rdata;
  wire        acc_error;

  // BIST control
  wire        bist_start;
  wire        bist_done;
  wire        bist_running;
  wire [15:0] bist_cycles;

  // Channel ports as arrays
  wire [3:0]   prog_valid;
  wire [71:0]  prog_unit;
  wire [255:0] prog_desc;
  wire [3:0]   prog_credit = {ch3_prog_credit, ch2_prog_credit, ch1_prog_credit, ch0_prog_credit};
  wire [3:0]   cmd_valid;
  wire [191:0] cmd;
  wire [3:0]   cmd_credit = {ch3_cmd_credit, ch2_cmd_credit, ch1_cmd_credit, ch0_cmd_credit};

  // Completions are ignored until the initialisation after a core reset is done. The
  // units leave reset three cycles after rst_n rises, and a channel that leaves its own
  // reset a little later must not reach the in-flight entries of the previous run.
  wire [3:0]   cpl_valid = {ch3_cpl_valid, ch2_cpl_valid, ch1_cpl_valid, ch0_cpl_valid} & {4{init_done}};
  wire [255:0] cpl = {ch3_cpl, ch2_cpl, ch1_cpl, ch0_cpl};

  assign ch0_prog_valid = prog_valid[0];
  assign ch1_prog_valid = prog_valid[1];
  assign ch2_prog_valid = prog_valid[2];
  assign ch3_prog_valid = prog_valid[3];
  assign ch0_prog_unit = prog_unit[17:0];
  assign ch1_prog_unit = prog_unit[35:18];
  assign ch2_prog_unit = prog_unit[53:36];
  assign ch3_prog_unit = prog_unit[71:54];
  assign ch0_prog_desc = prog_desc[63:0];
  assign ch1_prog_desc = prog_desc[127:64];
  assign ch2_prog_desc = prog_desc[191:128];
  assign ch3_prog_desc = prog_desc[255:192];
  assign ch0_cmd_valid = cmd_valid[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch2_cmd_valid = cmd_valid[2];
  assign ch3_cmd_valid = cmd_valid[3];
  assign ch0_cmd = cmd[47:0];
  assign ch1_cmd = cmd[95:48];
  assign ch2_cmd = cmd[143:96];
  assign ch3_cmd = cmd[191:144];

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Allocator
  scf_alloc u_alloc (
    .clk             (clk),
    .rst             (unit_rst),
    .port_rst        (unit_port_rst),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_desc       (host_desc),
    .progq_push      (progq_push),
    .progq_desc      (progq_desc),
    .progq_ready     (progq_ready),
    .init_done       (init_done),
    .free_stripes    (free_stripes),
    .stripe_open     (stripe_open),
    .set_valid       (set_valid),
    .set_unit        (set_unit),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_stripe     (open_stripe),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .retire_ack      (retire_ack),
    .win_set_done    (win_set_done),
    .win_set_slot    (win_set_slot),
    .win_set_changed (win_set_changed),
    .win_inv_changed (win_inv_changed),
    .win_inv_slot    (win_inv_slot),
    .dec_in_valid    (vbm_dec_valid),
    .dec_in_stripe   (vbm_dec_stripe),
    .dec_valid       (dec_valid),
    .dec_stripe      (dec_stripe),
    .close_valid     (close_valid),
    .close_stripe    (close_stripe),
    .close_count     (close_count),
    .tail_stripe     (tail_stripe),
    .host_accepted   (host_accepted)
  );

  // Program queues, one a channel
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_progq
      scf_progq #(.CHANNEL(c)) u_progq (
        .clk         (clk),
        .rst         (unit_rst),
        .port_rst    (unit_port_rst),
        .push        (progq_push[c]),
        .push_desc   (progq_desc),
        .ready       (progq_ready[c]),
        .prog_valid  (prog_valid[c]),
        .prog_unit   (prog_unit[c*18 +: 18]),
        .prog_desc   (prog_desc[c*64 +: 64]),
        .prog_credit (prog_credit[c]),
        .scan_en     (scan_en),
        .bist_ctl    (bist_ctl),
        .bist_fail   (bist_fail[8 + c])
      );
    end
  endgenerate

  // Validity bitmap
  scf_vbm u_vbm (
    .clk             (clk),
    .rst             (unit_rst),
    .port_rst        (unit_port_rst),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_unit        (inv_unit),
    .inv_accepted    (inv_accepted),
    .set_valid       (set_valid),
    .set_unit        (set_unit),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_stripe     (open_stripe),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .retire_ack      (retire_ack),
    .win_set_done    (win_set_done),
    .win_set_slot    (win_set_slot),
    .win_set_changed (win_set_changed),
    .win_inv_changed (win_inv_changed),
    .win_inv_slot    (win_inv_slot),
    .dec_valid       (vbm_dec_valid),
    .dec_stripe      (vbm_dec_stripe),
    .dec_hold        (dec_hold),
    .scan_valid      (scan_valid),
    .scan_stripe     (scan_stripe),
    .scan_done       (scan_done),
    .scan_hold       (scan_hold),
    .group_sel       (group_sel),
    .group_bits      (group_bits),
    .rck_valid       (rck_valid),
    .rck_unit        (rck_unit),
    .rck_hit         (rck_hit),
    .bist_ctl        (bist_ctl),
    .bist_fail       (bist_fail[7:0])
  );

  // Age list and fold scheduler
  scf_age u_age (
    .clk           (clk),
    .rst           (unit_rst),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .free_stripes  (free_stripes),
    .stripe_open   (stripe_open),
    .close_valid   (close_valid),
    .close_stripe  (close_stripe),
    .close_count   (close_count),
    .dec_valid     (dec_valid),
    .dec_stripe    (dec_stripe),
    .dec_hold      (dec_hold),
    .fold_enable   (fold_enable),
    .fold_low      (fold_low),
    .fold_high     (fold_high),
    .guard_cycles  (guard_cycles),
    .scan_valid    (scan_valid),
    .scan_stripe   (scan_stripe),
    .scan_done     (scan_done),
    .row_taken     (row_taken),
    .row_end       (row_end),
    .row_stripe    (row_stripe),
    .row_survivors (row_survivors),
    .more_rows     (more_rows),
    .rec_left      (rec_left),
    .rec_stripe    (rec_stripe),
    .folding       (folding),
    .head_stripe   (head_stripe),
    .fold_stripe   (fold_stripe),
    .stripe_freed  (stripe_freed),
    .stripe_empty  (stripe_empty),
    .bist_ctl      (bist_ctl),
    .bist_fail     (bist_fail[12])
  );

  // Gather extractor
  scf_gather #(.W(GATHER_WIDTH)) u_gather (
    .clk               (clk),
    .rst               (unit_rst),
    .scan_valid        (scan_valid),
    .scan_stripe       (scan_stripe),
    .scan_done         (scan_done),
    .group_sel         (group_sel),
    .group_bits        (group_bits),
    .row_taken         (row_taken),
    .row_end           (row_end),
    .row_stripe        (row_stripe),
    .row_survivors     (row_survivors),
    .more_rows         (more_rows),
    .surv_valid        (surv_valid),
    .surv_ready        (surv_ready),
    .surv_unit         (surv_unit),
    .surv_pu           (surv_pu),
    .surv_pos          (surv_pos),
    .surv_close        (surv_close),
    .scan_cycles_valid (scan_cycles_valid),
    .scan_cycles       (scan_cycles)
  );

  // Fold engine with its four channel slices
  scf_fold u_fold (
    .clk        (clk),
    .rst        (unit_rst),
    .port_rst   (unit_port_rst),
    .scan_en    (scan_en),
    .surv_valid (surv_valid),
    .surv_ready (surv_ready),
    .surv_unit  (surv_unit),
    .surv_pu    (surv_pu),
    .surv_pos   (surv_pos),
    .surv_close (surv_close),
    .cmd_valid  (cmd_valid),
    .cmd        (cmd),
    .cmd_credit (cmd_credit),
    .cpl_valid  (cpl_valid),
    .cpl        (cpl),
    .set_valid  (set_valid),
    .set_unit   (set_unit),
    .rck_valid  (rck_valid),
    .rck_unit   (rck_unit),
    .rck_hit    (rck_hit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .mapq_room  (fold_room),
    .bist_ctl   (bist_ctl),
    .bist_fail  (bist_fail[16:13])
  );

  // Map queue
  scf_mapq u_mapq (
    .clk        (clk),
    .rst        (unit_rst),
    .scan_en    (scan_en),
    .port_rst   (unit_port_rst),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .mapq_room  (mapq_room),
    .map_valid  (map_valid),
    .map_ready  (map_ready),
    .map_data   (map_data),
    .rec_left   (rec_left),
    .rec_stripe (rec_stripe),
    .rec_update (rec_update),
    .bist_ctl   (bist_ctl),
    .bist_fail  (bist_fail[17])
  );

  // Register ring node and bridge
  scf_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_port_rst  (ring_port_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .ring_node_id   (ring_node_id),
    .clk            (clk),
    .rst            (core_rst),
    .acc_next       (acc_next),
    .acc_next_addr  (acc_next_addr),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .acc_error      (acc_error)
  );

  // Configuration, status and counters
  scf_regs #(.GATHER_WIDTH(GATHER_WIDTH)) u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .acc_next          (acc_next),
    .acc_next_addr     (acc_next_addr),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .acc_error         (acc_error),
    .fold_enable       (fold_enable),
    .fold_low          (fold_low),
    .fold_high         (fold_high),
    .guard_cycles      (guard_cycles),
    .init_done         (init_done),
    .free_stripes      (free_stripes),
    .folding           (folding),
    .bist_mode         (logic_hold),
    .head_stripe       (head_stripe),
    .tail_stripe       (tail_stripe),
    .fold_stripe       (fold_stripe),
    .host_accepted     (host_accepted),
    .inv_accepted      (inv_accepted),
    .rec_left          (rec_left),
    .rec_update        (rec_update),
    .stripe_freed      (stripe_freed),
    .stripe_empty      (stripe_empty),
    .scan_cycles_valid (scan_cycles_valid),
    .scan_cycles       (scan_cycles),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .bist_fail         (bist_fail),
    .bist_cycles       (bist_cycles)
  );

  // March C- sequencer
  scf_bist u_bist (
    .clk          (clk),
    .rst          (core_rst),
    .start        (bist_start),
    .port_hold    (port_hold),
    .logic_hold   (logic_hold),
    .bist_ctl     (bist_ctl),
    .done         (bist_done),
    .running      (bist_running),
    .cycles       (bist_cycles)
  );

endmodule
