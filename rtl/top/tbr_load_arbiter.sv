// Load port into the resolve engine: publishes, clears, mesh words and frame starts.
// One load leaves a cycle, publish first, then clear, then the command register's MESH
// word or FRAME. A publish waits in its register until the tile's last write has reached
// the macro, and the retire engine holds back any clear of an entry whose publish is here.
module tbr_load_arbiter
  import perentie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // publish of a finished tile
  input  logic        publish_request,
  input  logic        publish_eye,
  input  logic [5:0]  publish_entry,
  input  logic [5:0]  publish_slot,
  input  logic [1:0]  publish_density,
  input  logic [7:0]  publish_x,
  input  logic [7:0]  publish_y,
  output logic        publish_free,
  output logic        publish_busy,
  output logic        publish_busy_eye,
  output logic [5:0]  publish_busy_entry,

  // clear of a retired tile
  input  logic        clear_valid,
  input  logic        clear_eye,
  input  logic [5:0]  clear_entry,
  output logic        clear_grant,

  // MESH word or FRAME from the command register
  input  logic        command_request,
  input  logic [1:0]  command_kind,
  input  logic        command_eye,
  input  logic [15:0] command_addr,
  input  logic [63:0] command_data,
  output logic        command_available,

  // port to u_resolve
  output logic        load_valid,
  output logic [1:0]  load_kind,
  output logic        load_eye,
  output logic [15:0] load_addr,
  output logic [63:0] load_data
);

  // The last beat leaves the command register in cycle t, reaches the slice port in
  // t + 1, is registered by the slice at t + 2 and written at the edge that ends t + 2.
  // The publish is eligible from t + 3 and reaches the resolve engine's port in t + 4.
  localparam int WRITE_STAGES = 1;
  localparam int SLICE_WRITE_CYCLES = 2;
  localparam logic [2:0] PUBLISH_WAIT = 3'(WRITE_STAGES + SLICE_WRITE_CYCLES - 1);

  logic        pending;
  logic [2:0]  timer;
  logic        eligible;
  logic [15:0] pending_addr;
  logic [63:0] pending_data;

  assign eligible = pending && (timer == 3'd0);
  assign publish_free = !pending || eligible;
  assign publish_busy = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      timer <= 3'd0;
    end else if (publish_request) begin
      pending <= 1'b1;
      timer <= PUBLISH_WAIT;
    end else if (eligible) begin
      pending <= 1'b0;
    end else if (pending) begin
      timer <= timer - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (publish_request) begin
      publish_busy_eye <= publish_eye;
      publish_busy_entry <= publish_entry;
      pending_addr <= {10'd0, publish_entry};
      pending_data <= {40'd0, publish_y, publish_x, publish_density, publish_slot};
    end
  end

  // fixed priority
  assign clear_grant = clear_valid && !eligible;
  assign command_available = !eligible && !clear_valid;

  logic        grant;
  logic [1:0]  next_kind;
  logic        next_eye;
  logic [15:0] next_addr;
  logic [63:0] next_data;

  always_comb begin
    grant = 1'b1;
    next_kind = command_kind;
    next_eye = command_eye;
    next_addr = command_addr;
    next_data = command_data;
    if (eligible) begin
      next_kind = LOAD_PUBLISH;
      next_eye = publish_busy_eye;
      next_addr = pending_addr;
      next_data = pending_data;
    end else if (clear_valid) begin
      next_kind = LOAD_CLEAR;
      next_eye = clear_eye;
      next_addr = {10'd0, clear_entry};
      next_data = 64'd0;
    end else if (!command_request) begin
      grant = 1'b0;
    end
  end

  // port register
  logic load_clk;

  perentie_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (grant || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      load_kind <= 2'd0;
      load_eye <= 1'b0;
      load_addr <= 16'd0;
    end else begin
      load_kind <= next_kind;
      load_eye <= next_eye;
      load_addr <= next_addr;
    end
    load_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= grant;
    end
  end

endmodule
