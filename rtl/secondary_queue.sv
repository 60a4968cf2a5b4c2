module secondary_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // write stream
  input  logic [63:0] wr_data,
  input  logic        wr_sof,
  input  logic        wr_eof,
  input  logic [2:0]  wr_size,
  input  logic        wr_err,
  input  logic        wr_valid,
  // read stream
  output logic [63:0] rd_data,
  output logic        rd_sof,
  output logic        rd_eof,
  output logic [2:0]  rd_size,
  output logic        rd_err,
  output logic        rd_valid,
  input  logic        rd_ready,
  // status
  input  logic [7:0]  threshold,
  output logic        over,
  output logic        evt_full,
  // BIST bus, registered by the owner
  input  logic        bist_rst_n,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  localparam int SIZE = 1536;
  localparam int BUFFER = 3;
  localparam int SLOTS = 4;

  localparam logic [1:0] READ_IDLE = 2'd0;
  localparam logic [1:0] READ_DESCRIPTOR = 2'd1;
  localparam logic [1:0] READ_DATA = 2'd2;

  function automatic logic [10:0] step(input logic [10:0] address);
    step = (address == 11'(SIZE - 1)) ? 11'd0 : address + 11'd1;
  endfunction

  // input register
  logic [63:0] in_data;
  logic        in_sof;
  logic        in_eof;
  logic [2:0]  in_size;
  logic        in_err;
  logic        in_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      in_data <= wr_data;
      in_sof <= wr_sof;
      in_eof <= wr_eof;
      in_size <= wr_size;
      in_err <= wr_err;
    end
  end

  // writer state
  logic [10:0] write_pointer;
  logic [10:0] frame_start;
  logic [7:0]  frame_words;
  logic [7:0]  data_words;
  logic [2:0]  frame_class;
  logic        writing;
  logic        dropping;
  logic [11:0] free;
  logic [11:0] open_free;

  // pending descriptors
  logic [10:0] slot_start [SLOTS];
  logic [15:0] slot_word [SLOTS];
  logic [1:0]  slot_head;
  logic [2:0]  slot_count;

  logic        store;
  logic [10:0] store_address;
  logic        drop_now;
  logic        push_descriptor;
  logic [10:0] pointer_next;
  logic [10:0] start_next;
  logic [7:0]  frame_words_next;
  logic [7:0]  data_words_next;
  logic [2:0]  class_next;
  logic        writing_next;
  logic        dropping_next;
  logic [10:0] pointer_base;
  logic [11:0] free_up;
  logic [11:0] free_down;
  logic [11:0] open_free_up;
  logic [11:0] open_free_down;
  logic [11:0] free_next;
  logic [11:0] open_free_next;
  logic [10:0] length;
  logic [15:0] descriptor;

  always_comb begin
    store = 1'b0;
    store_address = write_pointer;
    drop_now = 1'b0;
    push_descriptor = 1'b0;
    pointer_next = write_pointer;
    start_next = frame_start;
    frame_words_next = frame_words;
    data_words_next = data_words;
    class_next = frame_class;
    writing_next = writing;
    dropping_next = dropping;
    pointer_base = write_pointer;
    if (in_valid) begin
      if (in_sof) begin
        // an unterminated frame before this one is given up
        if (writing && !dropping) begin
          pointer_base = frame_start;
        end
        start_next = pointer_base;
        class_next = in_data[55:53];
        writing_next = 1'b1;
        if (|open_free[11:1]) begin
          store = 1'b1;
          store_address = step(pointer_base);
          pointer_next = step(step(pointer_base));
          frame_words_next = 8'd2;
          data_words_next = 8'd1;
          dropping_next = 1'b0;
        end else begin
          drop_now = 1'b1;
          pointer_next = pointer_base;
          frame_words_next = 8'd0;
          dropping_next = 1'b1;
        end
      end else if (writing && !dropping) begin
        if (|free && data_words < 8'd202) begin
          store = 1'b1;
          pointer_next = step(write_pointer);
          frame_words_next = frame_words + 8'd1;
          data_words_next = data_words + 8'd1;
        end else begin
          drop_now = 1'b1;
          pointer_next = frame_start;
          dropping_next = 1'b1;
        end
      end
      if (in_eof && writing_next) begin
        writing_next = 1'b0;
        if (!dropping_next) begin
          if (slot_count != 3'(SLOTS)) begin
            push_descriptor = 1'b1;
          end else begin
            drop_now = 1'b1;
            pointer_next = start_next;
          end
        end
      end
    end
  end

  assign length = {data_words_next - 8'd1, 3'b000} + {7'd0, in_size == 3'd0, in_size};
  assign descriptor = {class_next[2:1], class_next[0], in_err, 1'b0, length};

  // port arbitration: stream writes first, then descriptors, then reads
  logic        write_descriptor;
  logic        issue;
  logic [1:0]  reader;
  logic [11:0] committed;
  logic [10:0] read_pointer;
  logic [8:0]  remaining;
  logic        first;
  logic [2:0]  frame_size;
  logic        frame_err;
  logic        issue_d1;
  logic        issue_d2;
  logic        descriptor_d1;
  logic        descriptor_d2;
  logic        sof_d1;
  logic        sof_d2;
  logic        eof_d1;
  logic        eof_d2;
  logic [1:0]  bank_d1;
  logic [1:0]  bank_d2;
  logic [1:0]  buffer_count;
  logic        want;
  logic [2:0]  credit;

  assign write_descriptor = ~store & (slot_count != 3'd0);
  assign credit = 3'(buffer_count) + 3'(issue_d1) + 3'(issue_d2);

  always_comb begin
    want = 1'b0;
    if (reader == READ_IDLE) begin
      want = committed != 12'd0;
    end else if (reader == READ_DATA) begin
      want = (remaining != 9'd0) & (credit < 3'(BUFFER));
    end
  end

  assign issue = ~store & ~write_descriptor & want;

  // Free words are counted down rather than used words up, so the room checks
  // above are a test of a few register bits. open_free is the count with the
  // open frame given back, which is what a drop or a restart falls back to.
  // The steps are added ahead and only selected late. A read never meets a
  // store.
  assign free_up = free + 12'd1;
  assign free_down = free - 12'd1;
  assign open_free_up = open_free + 12'd1;
  assign open_free_down = open_free - 12'd2;

  always_comb begin
    if (drop_now) begin
      free_next = issue ? open_free_up : open_free;
    end else if (store) begin
      free_next = in_sof ? open_free_down : free_down;
    end else begin
      free_next = issue ? free_up : free;
    end
  end

  assign open_free_next = (writing_next & ~dropping_next) ? (issue ? open_free_up : open_free) : free_next;

  // macro ports
  logic [10:0] ram_address;
  logic [63:0] ram_din;
  logic [63:0] ram_dout [3];
  logic [63:0] dout;

  always_comb begin
    ram_address = read_pointer;
    ram_din = in_data;
    if (store) begin
      ram_address = store_address;
    end else if (write_descriptor) begin
      ram_address = slot_start[slot_head];
      ram_din = {48'd0, slot_word[slot_head]};
    end
  end

  sram_512x64 u_ram0 (
    .clk         (core_clk),
    .men         ((store | write_descriptor | issue) & (ram_address[10:9] == 2'd0)),
    .wen         (store | write_descriptor),
    .ren         (issue),
    .addr        (ram_address[8:0]),
    .din         (ram_din),
    .dout        (ram_dout[0]),
    .bist_rst_n  (bist_rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0]),
    .test_en     (scan_en)
  );

  sram_512x64 u_ram1 (
    .clk         (core_clk),
    .men         ((store | write_descriptor | issue) & (ram_address[10:9] == 2'd1)),
    .wen         (store | write_descriptor),
    .ren         (issue),
    .addr        (ram_address[8:0]),
    .din         (ram_din),
    .dout        (ram_dout[1]),
    .bist_rst_n  (bist_rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1]),
    .test_en     (scan_en)
  );

  sram_512x64 u_ram2 (
    .clk         (core_clk),
    .men         ((store | write_descriptor | issue) & (ram_address[10:9] == 2'd2)),
    .wen         (store | write_descriptor),
    .ren         (issue),
    .addr        (ram_address[8:0]),
    .din         (ram_din),
    .dout        (ram_dout[2]),
    .bist_rst_n  (bist_rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2]),
    .test_en     (scan_en)
  );

  // bank select after the read registers
  always_comb begin
    case (bank_d2)
      2'd1: dout = ram_dout[1];
      2'd2: dout = ram_dout[2];
      default: dout = ram_dout[0];
    endcase
  end

  // writer and descriptor slots
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      frame_start <= 11'd0;
      frame_words <= 8'd0;
      data_words <= 8'd0;
      frame_class <= 3'd0;
      writing <= 1'b0;
      dropping <= 1'b0;
      slot_head <= 2'd0;
      slot_count <= 3'd0;
      evt_full <= 1'b0;
    end else begin
      write_pointer <= pointer_next;
      frame_start <= start_next;
      frame_words <= frame_words_next;
      data_words <= data_words_next;
      frame_class <= class_next;
      writing <= writing_next;
      dropping <= dropping_next;
      evt_full <= drop_now;
      if (write_descriptor) begin
        slot_head <= slot_head + 2'd1;
      end
      if (push_descriptor && !write_descriptor) begin
        slot_count <= slot_count + 3'd1;
      end else if (write_descriptor && !push_descriptor) begin
        slot_count <= slot_count - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_descriptor) begin
      slot_start[slot_head + slot_count[1:0]] <= start_next;
      slot_word[slot_head + slot_count[1:0]] <= descriptor;
    end
  end

  // occupancy
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 12'(SIZE);
      open_free <= 12'(SIZE);
      committed <= 12'd0;
      over <= 1'b0;
    end else begin
      free <= free_next;
      open_free <= open_free_next;
      if (write_descriptor || (issue && reader == READ_IDLE)) begin
        committed <= committed + 12'(write_descriptor) - 12'(issue & (reader == READ_IDLE));
      end
      over <= 13'(free) + {2'b00, threshold, 3'b000} < 13'(SIZE);
    end
  end

  // reader
  logic [8:0] frame_length_words;

  assign frame_length_words = {1'b0, dout[10:3]} + 9'(dout[2:0] != 3'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader <= READ_IDLE;
      read_pointer <= 11'd0;
      remaining <= 9'd0;
      first <= 1'b0;
      frame_size <= 3'd0;
      frame_err <= 1'b0;
      issue_d1 <= 1'b0;
      issue_d2 <= 1'b0;
      descriptor_d1 <= 1'b0;
      descriptor_d2 <= 1'b0;
      sof_d1 <= 1'b0;
      sof_d2 <= 1'b0;
      eof_d1 <= 1'b0;
      eof_d2 <= 1'b0;
      bank_d1 <= 2'd0;
      bank_d2 <= 2'd0;
    end else begin
      issue_d1 <= issue;
      issue_d2 <= issue_d1;
      descriptor_d1 <= issue & (reader == READ_IDLE);
      descriptor_d2 <= descriptor_d1;
      sof_d1 <= issue & first;
      sof_d2 <= sof_d1;
      eof_d1 <= issue & (reader == READ_DATA) & (remaining == 9'd1);
      eof_d2 <= eof_d1;
      bank_d1 <= read_pointer[10:9];
      bank_d2 <= bank_d1;
      if (issue) begin
        read_pointer <= step(read_pointer);
      end
      case (reader)
        READ_IDLE: begin
          if (issue) begin
            reader <= READ_DESCRIPTOR;
          end
        end
        READ_DESCRIPTOR: begin
          if (issue_d2 && descriptor_d2) begin
            reader <= READ_DATA;
            remaining <= frame_length_words;
            first <= 1'b1;
            frame_size <= dout[2:0];
            frame_err <= dout[12];
          end
        end
        default: begin
          if (remaining == 9'd0) begin
            reader <= READ_IDLE;
          end else if (issue) begin
            remaining <= remaining - 9'd1;
            first <= 1'b0;
            if (remaining == 9'd1) begin
              reader <= READ_IDLE;
            end
          end
        end
      endcase
    end
  end

  // prefetch buffer, head always in the first entry
  logic [69:0] buffer [BUFFER];
  logic [69:0] returned;
  logic        push;
  logic        pop;

  assign push = issue_d2 & ~descriptor_d2;
  assign pop = rd_valid & rd_ready;
  assign returned = {frame_err & eof_d2, eof_d2 ? frame_size : 3'd0, eof_d2, sof_d2, dout};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else if (push && !pop) begin
      buffer_count <= buffer_count + 2'd1;
    end else if (pop && !push) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < BUFFER; i++) begin
      if (pop) begin
        if (push && buffer_count == 2'(i + 1)) begin
          buffer[i] <= returned;
        end else if (i < BUFFER - 1) begin
          buffer[i] <= buffer[i + 1];
        end
      end else if (push && buffer_count == 2'(i)) begin
        buffer[i] <= returned;
      end
    end
  end

  assign rd_valid = buffer_count != 2'd0;
  assign rd_data = buffer[0][63:0];
  assign rd_sof = buffer[0][64];
  assign rd_eof = buffer[0][65];
  assign rd_size = buffer[0][68:66];
  assign rd_err = buffer[0][69];

endmodule
