module add_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        wr_valid,
  input  logic        wr_half,
  input  logic [63:0] wr_data,
  input  logic        wr_sof,
  input  logic        wr_eof,
  input  logic [15:0] wr_descriptor,
  output logic [8:0]  free0,
  output logic [8:0]  free1,
  output logic [63:0] addq0_data,
  output logic        addq0_sof,
  output logic        addq0_eof,
  output logic [2:0]  addq0_size,
  output logic        addq0_err,
  output logic        addq0_valid,
  input  logic        addq0_ready,
  output logic [63:0] addq1_data,
  output logic        addq1_sof,
  output logic        addq1_eof,
  output logic [2:0]  addq1_size,
  output logic        addq1_err,
  output logic        addq1_valid,
  input  logic        addq1_ready,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        bist_fail,
  input  logic        scan_en
);

  localparam int PREFETCH = 2;

  localparam logic [1:0] READ_IDLE = 2'd0;
  localparam logic [1:0] READ_DESCRIPTOR = 2'd1;
  localparam logic [1:0] READ_DATA = 2'd2;

  // write side
  logic        open_half;
  logic [7:0]  frame_base;
  logic [8:0]  write_ptr;
  logic        descriptor_pending;
  logic        descriptor_half;
  logic [7:0]  descriptor_addr;
  logic [15:0] descriptor;
  logic [8:0]  commit_ptr [2];
  logic        pointer_moved;
  logic        write_word;
  logic        write_half;
  logic [7:0]  write_addr;

  // read side
  logic [8:0]  read_ptr [2];
  logic [8:0]  read_ptr_up [2];
  logic [1:0]  read_state [2];
  logic [7:0]  words_left [2];
  logic        first_word [2];
  logic [2:0]  end_size [2];
  logic        end_err [2];
  logic [1:0]  in_flight [2];
  logic [1:0]  count [2];
  logic [1:0]  count_next [2];
  logic [63:0] entry_data [2][PREFETCH];
  logic [5:0]  entry_flags [2][PREFETCH];
  logic        head_valid [2];
  logic        pop [2];
  logic        push [2];
  logic [5:0]  push_flags;
  logic        request [2];
  logic        grant [2];
  logic        grant_half;
  logic        any_grant;

  // sram port
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [8:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  // read result tags, two cycles behind the request
  logic        tag_valid [2];
  logic        tag_half [2];
  logic        tag_descriptor [2];
  logic        tag_sof [2];
  logic        tag_eof [2];

  // bist bus register
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_expect_q;
  logic        bist_cmp_q;
  logic        bist_clear_q;
  logic        bist_load;

  // the writer leaves two idle cycles after an end word (its next lookup), so the
  // descriptor write never meets a data word
  assign write_word = wr_valid;
  assign write_half = wr_sof ? wr_half : open_half;
  assign write_addr = wr_sof ? commit_ptr[wr_half][7:0] + 8'd1 : write_ptr[7:0];

  // an abandoned frame needs no restore because the next start is written from the
  // commit pointer again
  // the commit pointer moves with the end word, a cycle before the descriptor write, and
  // that write holds the port, so no reader can read the descriptor too early
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_half <= 1'b0;
      frame_base <= '0;
      write_ptr <= '0;
      descriptor_pending <= 1'b0;
      descriptor_half <= 1'b0;
      descriptor_addr <= '0;
      descriptor <= '0;
      commit_ptr[0] <= '0;
      commit_ptr[1] <= '0;
    end else begin
      descriptor_pending <= 1'b0;
      if (write_word) begin
        if (wr_sof) begin
          open_half <= wr_half;
          frame_base <= commit_ptr[wr_half][7:0];
          write_ptr <= commit_ptr[wr_half] + 9'd2;
        end else begin
          write_ptr <= write_ptr + 9'd1;
        end
        if (wr_eof) begin
          descriptor_pending <= 1'b1;
          descriptor_half <= write_half;
          descriptor_addr <= wr_sof ? commit_ptr[wr_half][7:0] : frame_base;
          descriptor <= wr_descriptor;
          commit_ptr[write_half] <= wr_sof ? commit_ptr[wr_half] + 9'd2 : write_ptr + 9'd1;
        end
      end
    end
  end

  // The free counts are taken again only in the cycle after a pointer moved, the only time they
  // can change.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_moved <= 1'b0;
    end else begin
      pointer_moved <= any_grant || (write_word && wr_eof);
    end
  end

  // free words behind committed frames, since admission lets no frame start while
  // another is open
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      free0 <= 9'd256;
      free1 <= 9'd256;
    end else if (pointer_moved) begin
      free0 <= 9'd256 - (commit_ptr[0] - read_ptr[0]);
      free1 <= 9'd256 - (commit_ptr[1] - read_ptr[1]);
    end
  end

  // writes first, then reader 0, whose two prefetch credits leave reader 1 at least one
  // cycle in three
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      request[r] = 1'b0;
      if (read_state[r] == READ_IDLE) begin
        request[r] = read_ptr[r] != commit_ptr[r];
      end else if (read_state[r] == READ_DATA) begin
        request[r] = (words_left[r] != 8'd0) && ({1'b0, count[r]} + {1'b0, in_flight[r]} < 3'(PREFETCH));
      end
    end
  end

  always_comb begin
    grant[0] = 1'b0;
    grant[1] = 1'b0;
    if (!write_word && !descriptor_pending) begin
      if (request[0]) begin
        grant[0] = 1'b1;
      end else if (request[1]) begin
        grant[1] = 1'b1;
      end
    end
  end

  assign any_grant = grant[0] || grant[1];
  assign grant_half = grant[1];

  // sram port
  always_comb begin
    ram_men = 1'b0;
    ram_wen = 1'b0;
    ram_ren = 1'b0;
    ram_addr = {grant_half, read_ptr[grant_half][7:0]};
    ram_din = wr_data;
    if (descriptor_pending) begin
      ram_men = 1'b1;
      ram_wen = 1'b1;
      ram_addr = {descriptor_half, descriptor_addr};
      ram_din = {48'd0, descriptor};
    end else if (write_word) begin
      ram_men = 1'b1;
      ram_wen = 1'b1;
      ram_addr = {write_half, write_addr};
    end else if (any_grant) begin
      ram_men = 1'b1;
      ram_ren = 1'b1;
    end
  end

  sram_512x64 u_ram (
    .clk         (core_clk),
    .men         (ram_men),
    .wen         (ram_wen),
    .ren         (ram_ren),
    .addr        (ram_addr),
    .din         (ram_din),
    .dout        (ram_dout),
    .bist_rst_n  (bist_rst_n),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_expect (bist_expect_q),
    .bist_cmp    (bist_cmp_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail),
    .test_en     (scan_en)
  );

  // reader state, the next read address counted ahead so a grant only selects it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        read_ptr[r] <= '0;
        read_ptr_up[r] <= 9'd1;
        read_state[r] <= READ_IDLE;
        words_left[r] <= '0;
        first_word[r] <= 1'b0;
        end_size[r] <= '0;
        end_err[r] <= 1'b0;
        in_flight[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (grant[r]) begin
          read_ptr[r] <= read_ptr_up[r];
          read_ptr_up[r] <= read_ptr_up[r] + 9'd1;
          if (read_state[r] == READ_IDLE) begin
            read_state[r] <= READ_DESCRIPTOR;
          end else begin
            words_left[r] <= words_left[r] - 8'd1;
            first_word[r] <= 1'b0;
            if (words_left[r] == 8'd1) begin
              read_state[r] <= READ_IDLE;
            end
          end
        end
        if (tag_valid[1] && tag_half[1] == r[0] && tag_descriptor[1]) begin
          read_state[r] <= READ_DATA;
          words_left[r] <= 8'((ram_dout[10:0] + 11'd7) >> 3);
          first_word[r] <= 1'b1;
          end_size[r] <= ram_dout[2:0];
          end_err[r] <= ram_dout[12];
        end
        in_flight[r] <= in_flight[r] + {1'b0, grant[r] && read_state[r] == READ_DATA} - {1'b0, push[r]};
      end
    end
  end

  // result tags
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        tag_valid[s] <= 1'b0;
        tag_half[s] <= 1'b0;
        tag_descriptor[s] <= 1'b0;
        tag_sof[s] <= 1'b0;
        tag_eof[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= any_grant;
      tag_half[0] <= grant_half;
      tag_descriptor[0] <= read_state[grant_half] == READ_IDLE;
      tag_sof[0] <= first_word[grant_half];
      tag_eof[0] <= words_left[grant_half] == 8'd1;
      tag_valid[1] <= tag_valid[0];
      tag_half[1] <= tag_half[0];
      tag_descriptor[1] <= tag_descriptor[0];
      tag_sof[1] <= tag_sof[0];
      tag_eof[1] <= tag_eof[0];
    end
  end

  // prefetch buffers, head entry drives the port
  assign push_flags = {end_err[tag_half[1]], end_size[tag_half[1]], tag_eof[1], tag_sof[1]};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      push[r] = tag_valid[1] && !tag_descriptor[1] && tag_half[1] == r[0];
    end
  end

  assign pop[0] = head_valid[0] && addq0_ready;
  assign pop[1] = head_valid[1] && addq1_ready;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      count_next[r] = count[r] + {1'b0, push[r]} - {1'b0, pop[r]};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        count[r] <= '0;
        head_valid[r] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        count[r] <= count_next[r];
        head_valid[r] <= count_next[r] != 2'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < PREFETCH; i++) begin
        if (push[r] && 2'(i) == count[r] - {1'b0, pop[r]}) begin
          entry_data[r][i] <= ram_dout;
          entry_flags[r][i] <= push_flags;
        end else if (pop[r] && i < PREFETCH - 1) begin
          entry_data[r][i] <= entry_data[r][i + 1];
          entry_flags[r][i] <= entry_flags[r][i + 1];
        end
      end
    end
  end

  assign addq0_data = entry_data[0][0];
  assign addq0_sof = entry_flags[0][0][0];
  assign addq0_eof = entry_flags[0][0][1];
  assign addq0_size = entry_flags[0][0][4:2];
  assign addq0_err = entry_flags[0][0][5];
  assign addq0_valid = head_valid[0];

  assign addq1_data = entry_data[1][0];
  assign addq1_sof = entry_flags[1][0][0];
  assign addq1_eof = entry_flags[1][0][1];
  assign addq1_size = entry_flags[1][0][4:2];
  assign addq1_err = entry_flags[1][0][5];
  assign addq1_valid = head_valid[1];

  // bist bus register
  // The stage loads while the enable or the clear is on at its input or at its output, so the clear
  // reaches the macro and the falling enable is taken after the run.
  assign bist_load = bist_en || bist_clear || bist_en_q || bist_clear_q;

  always_ff @(posedge core_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else if (bist_load) begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_load) begin
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_expect_q <= bist_expect;
    end
  end

endmodule
