// Descriptor store and 3 x 3 descriptor windows of one eye.
// The RAM holds density, slot and tag of each entry, and the 64 valid bits are flops.
// Two window banks take turns: one serves the tile at the lookup stage, the other is
// filled for the next display tile, one RAM read a cycle, centre slot first. A
// publish or clear also updates every window slot that holds its entry, and a
// publish takes the RAM ahead of a fill read, which then retries.
module resolve_descriptor_window (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            publish,
  input  logic            clear,
  input  logic [5:0]      load_entry,
  input  logic [23:0]     load_descriptor,

  input  logic            claim_request,
  input  logic            claim_parity,
  input  logic [7:0]      claim_column,
  input  logic [7:0]      claim_row,
  output logic            claimed,

  input  logic            swap,
  input  logic            recentre,
  input  logic [7:0]      recentre_column,
  input  logic [7:0]      recentre_row,

  output logic                 current_select,
  output logic                 current_parity,
  output logic [1:0][7:0]      centre_column,
  output logic [1:0][7:0]      centre_row,
  output logic [1:0][8:0]      ready,
  output logic [1:0][8:0][1:0] density,
  output logic [1:0][8:0][5:0] slot
);

  // fill order: centre, then the edge neighbours, then the corners
  function automatic logic [3:0] fill_slot(input logic [3:0] count);
    case (count)
      4'd0: return 4'd4;
      4'd1: return 4'd1;
      4'd2: return 4'd3;
      4'd3: return 4'd5;
      4'd4: return 4'd7;
      4'd5: return 4'd0;
      4'd6: return 4'd2;
      4'd7: return 4'd6;
      default: return 4'd8;
    endcase
  endfunction

  logic                  claim_valid;
  logic [1:0][7:0]       bank_column;
  logic [1:0][7:0]       bank_row;
  logic [1:0]            bank_parity;
  logic [1:0]            bank_generation;
  logic [1:0]            fill_active;
  logic [1:0][3:0]       fill_count;
  logic [1:0][8:0]       slot_ready;
  logic [1:0][8:0][1:0]  slot_density;
  logic [1:0][8:0][5:0]  slot_pool;
  logic [63:0]           entry_valid;

  // tiles each bank wants: centre minus one to centre plus one
  logic [1:0][2:0][7:0] want_column;
  logic [1:0][2:0][7:0] want_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 3; index++) begin
        want_column[bank][index] = bank_column[bank] + 8'(index) - 8'd1;
        want_row[bank][index] = bank_row[bank] + 8'(index) - 8'd1;
      end
    end
  end

  // bank events
  logic       other_select;
  logic       do_claim;
  logic [1:0] bank_reset;

  assign other_select = !current_select;
  // a swap needs a claimed bank, so it never meets a claim
  assign do_claim = claim_request && !claim_valid;

  always_comb begin
    bank_reset = '0;
    if (do_claim) begin
      bank_reset[other_select] = 1'b1;
    end
    if (recentre) begin
      bank_reset[current_select] = 1'b1;
    end
  end

  assign claimed = claim_valid && (bank_parity[other_select] == claim_parity);

  // fill reads
  logic       read_go;
  logic       read_bank;
  logic [3:0] read_slot;
  logic [2:0] read_column;
  logic [2:0] read_row;
  logic [5:0] read_entry;

  assign read_bank = fill_active[current_select] ? current_select : other_select;
  assign read_go = !publish && (|fill_active);
  assign read_slot = fill_slot(fill_count[read_bank]);
  assign read_column = want_column[read_bank][read_slot % 3][2:0];
  assign read_row = want_row[read_bank][read_slot / 3][2:0];
  assign read_entry = {read_row, read_column};

  logic       pending_valid;
  logic       pending_bank;
  logic [3:0] pending_slot;
  logic [5:0] pending_entry;
  logic       pending_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_select <= 1'b0;
      claim_valid <= 1'b0;
      bank_parity <= 2'b01;
      bank_generation <= 2'b00;
      fill_active <= 2'b00;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_go;
      if (read_go) begin
        pending_bank <= read_bank;
        pending_slot <= read_slot;
        pending_entry <= read_entry;
        pending_generation <= bank_generation[read_bank];
        fill_count[read_bank] <= fill_count[read_bank] + 4'd1;
        if (fill_count[read_bank] == 4'd8) begin
          fill_active[read_bank] <= 1'b0;
        end
      end
      if (swap) begin
        current_select <= other_select;
        claim_valid <= 1'b0;
        fill_active[current_select] <= 1'b0;
      end
      if (do_claim) begin
        claim_valid <= 1'b1;
        bank_parity[other_select] <= claim_parity;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_reset[bank]) begin
          bank_generation[bank] <= !bank_generation[bank];
          fill_active[bank] <= 1'b1;
          fill_count[bank] <= 4'd0;
        end
      end
    end
  end

  // centres
  for (genvar bank = 0; bank < 2; bank++) begin : g_centre
    logic centre_clk;

    perentie_clock_gate u_centre_gate (
      .clk        (clk),
      .enable     (bank_reset[bank] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (centre_clk)
    );

    logic [7:0] column;
    logic [7:0] row;

    // The centre is reset because the first publish compares against it before a bank is claimed.
    always_ff @(posedge centre_clk) begin
      if (!rst_n) begin
        column <= '0;
        row <= '0;
      end else begin
        column <= (recentre && (current_select == 1'(bank))) ? recentre_column : claim_column;
        row <= (recentre && (current_select == 1'(bank))) ? recentre_row : claim_row;
      end
    end

    assign bank_column[bank] = column;
    assign bank_row[bank] = row;
  end

  // entry valid bits
  logic valid_clk;

  perentie_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (publish || clear || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[load_entry] <= publish;
    end
  end

  // descriptor RAM
  logic [27:0] read_data;

  resolve_descriptor_ram u_ram (
    .clk       (clk),
    .enable    (publish || read_go),
    .write     (publish),
    .address   (publish ? load_entry : read_entry),
    .write_data({4'd0, load_descriptor}),
    .read_data (read_data)
  );

  // capture of a fill read; a claim or recentre in between makes it stale
  logic       capture;
  logic [7:0] capture_column;
  logic [7:0] capture_row;
  logic       capture_ready;

  assign capture = pending_valid && (pending_generation == bank_generation[pending_bank]);
  assign capture_column = want_column[pending_bank][pending_slot % 3];
  assign capture_row = want_row[pending_bank][pending_slot / 3];
  assign capture_ready = entry_valid[pending_entry] && (read_data[15:8] == capture_column)
                         && (read_data[23:16] == capture_row);

  // window slots: bank reset, then publish or clear, then capture
  logic [7:0] load_column;
  logic [7:0] load_row;

  assign load_column = load_descriptor[15:8];
  assign load_row = load_descriptor[23:16];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0] column_exact;
    logic [2:0] row_exact;
    logic [2:0] column_alias;
    logic [2:0] row_alias;

    for (genvar index = 0; index < 3; index++) begin : g_match
      assign column_exact[index] = (want_column[bank][index] == load_column);
      assign row_exact[index] = (want_row[bank][index] == load_row);
      assign column_alias[index] = publish ? (want_column[bank][index][2:0] == load_column[2:0])
                                           : (want_column[bank][index][2:0] == load_entry[2:0]);
      assign row_alias[index] = publish ? (want_row[bank][index][2:0] == load_row[2:0])
                                        : (want_row[bank][index][2:0] == load_entry[5:3]);
    end

    // each slot behind its own gate: bank reset, then publish or clear, then capture
    for (genvar index = 0; index < 9; index++) begin : g_slot
      logic exact;
      logic same_entry;
      logic captured;
      logic slot_clk;

      assign exact = publish && column_exact[index % 3] && row_exact[index / 3];
      assign same_entry = (publish || clear) && column_alias[index % 3] && row_alias[index / 3];
      assign captured = capture && (pending_bank == bank) && (pending_slot == 4'(index));

      perentie_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (bank_reset[bank] || same_entry || captured || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      logic       slot_is_ready;
      logic [1:0] slot_kind;
      logic [5:0] slot_base;

      always_ff @(posedge slot_clk) begin
        if (!rst_n || bank_reset[bank]) begin
          slot_is_ready <= 1'b0;
        end else if (same_entry) begin
          slot_is_ready <= exact;
        end else begin
          slot_is_ready <= capture_ready;
        end
        slot_kind <= same_entry ? load_descriptor[7:6] : read_data[7:6];
        slot_base <= same_entry ? load_descriptor[5:0] : read_data[5:0];
      end

      assign slot_ready[bank][index] = slot_is_ready;
      assign slot_density[bank][index] = slot_kind;
      assign slot_pool[bank][index] = slot_base;
    end
  end

  // both banks go to the lookup stage, which knows the bank of its pixel
  assign current_parity = bank_parity[current_select];
  assign centre_column = bank_column;
  assign centre_row = bank_row;
  assign ready = slot_ready;
  assign density = slot_density;
  assign slot = slot_pool;

endmodule
