// Ecossaise-PFE reference model

package pfe_model_pkg;

  localparam int ROWS = 512;
  localparam int ROW_BYTES = 32;
  localparam int PAGE_BYTES = 16384;
  localparam int DATA_BYTES = 16288;
  localparam int TRAILER_ROW = 509;
  localparam int TRAILER_ENTRIES = 33;
  localparam int CRC_BYTES = 16380;

  localparam int KIND_DATA = 0;
  localparam int KIND_PARITY = 1;
  localparam int KIND_MAP = 2;
  localparam int KIND_ABORT = 3;

  localparam int FRAME_DATA = 0;
  localparam int FRAME_END = 1;

  typedef bit [255:0] row_t;

  class pfe_page;
    row_t row [ROWS];
    int   die;
    int   kind;
    int   stripe;
    int   index;

    function new(int stripe = 0, int index = 0, int kind = KIND_DATA, int die = 0);
      this.stripe = stripe;
      this.index = index;
      this.kind = kind;
      this.die = die;
      foreach (row[r])
        row[r] = '0;
    endfunction

    function void set_byte(int position, bit [7:0] value);
      row[position / ROW_BYTES][8 * (position % ROW_BYTES) +: 8] = value;
    endfunction

    function bit [7:0] get_byte(int position);
      return row[position / ROW_BYTES][8 * (position % ROW_BYTES) +: 8];
    endfunction

    function void set_half(int position, bit [15:0] value);
      set_byte(position, value[7:0]);
      set_byte(position + 1, value[15:8]);
    endfunction

    function void xor_with(pfe_page other);
      foreach (row[r])
        row[r] ^= other.row[r];
    endfunction

    function bit same_rows(pfe_page other);
      for (int r = 0; r < ROWS; r++)
        if (row[r] != other.row[r])
          return 0;
      return 1;
    endfunction

    function pfe_page copy();
      pfe_page result = new(stripe, index, kind, die);
      for (int r = 0; r < ROWS; r++)
        result.row[r] = row[r];
      return result;
    endfunction

    function string describe();
      string name;
      case (kind)
        KIND_DATA:   name = $sformatf("data page %0d", index);
        KIND_PARITY: name = "parity page";
        KIND_MAP:    name = "map page";
        default:     name = "abort";
      endcase
      return $sformatf("stripe %0d %s die %0d", stripe, name, die);
    endfunction
  endclass

  class pfe_crc32c;
    static function bit [31:0] next(bit [31:0] crc, bit [7:0] value);
      bit [31:0] result = crc ^ {24'd0, value};
      for (int i = 0; i < 8; i++)
        result = result[0] ? ((result >> 1) ^ 32'h82F63B78) : (result >> 1);
      return result;
    endfunction

    static function bit [31:0] of_string(string text);
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < text.len(); i++)
        crc = next(crc, text[i]);
      return ~crc;
    endfunction

    static function bit [31:0] of_page(pfe_page page, int length);
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < length; i++)
        crc = next(crc, page.get_byte(i));
      return ~crc;
    endfunction
  endclass

  // One frame as the sender offers it: a header beat, then the data beats as sent.
  class pfe_frame;
    bit [63:0]  lba;
    bit [12:0]  length_field;
    bit [1:0]   kind;
    row_t       noise;
    row_t       data [$];

    function row_t header();
      row_t beat = noise;
      beat[63:0] = lba;
      beat[76:64] = length_field;
      beat[81:80] = kind;
      return beat;
    endfunction

    function int length();
      if (length_field < 512)
        return 512;
      if (length_field > 4096)
        return 4096;
      return int'(length_field);
    endfunction

    function int declared_beats();
      return (length() + 31) / 32;
    endfunction

    function bit is_end();
      return kind == FRAME_END;
    endfunction

    function bit has_error();
      if (is_end())
        return 0;
      return length_field < 512 || length_field > 4096 || kind > 1 ||
             data.size() != declared_beats();
    endfunction

    function int beat_count();
      return 1 + data.size();
    endfunction

    function bit [7:0] chunk_byte(int position);
      int beat = position / ROW_BYTES;
      if (beat >= data.size())
        return 8'h00;
      return data[beat][8 * (position % ROW_BYTES) +: 8];
    endfunction
  endclass

  class pfe_model;
    int        slots;
    bit [3:0]  order [10];
    bit        order_err;
    bit        frame_err;
    int        chunks;
    int        stripes;
    int        records;
    bit        ended;
    longint    bytes_placed;
    pfe_page   pages [$];

    protected int        page_index;
    protected int        position;
    protected bit        page_used;
    protected pfe_page   open_page [8];
    protected bit [15:0] entry [$];
    protected bit [127:0] stripe_records [$];
    protected bit        record_open;
    protected bit [63:0] record_lba;
    protected int        record_count;
    protected int        record_page;
    protected int        record_offset;

    function new(int slots, bit [31:0] order0, bit [31:0] order1);
      bit [3:0] order_copy [10];
      this.slots = slots;
      for (int i = 0; i < 8; i++)
        order_copy[i] = order0[4 * i +: 4];
      order_copy[8] = order1[3:0];
      order_copy[9] = order1[7:4];

      // check the used entries for a repeated die
      order_err = 0;
      for (int i = 0; i < slots + 2; i++)
        for (int j = 0; j < i; j++)
          if (order_copy[i] == order_copy[j])
            order_err = 1;
      for (int i = 0; i < 10; i++)
        order[i] = order_err ? 4'(i) : order_copy[i];

      frame_err = 0;
      chunks = 0;
      stripes = 0;
      records = 0;
      ended = 0;
      bytes_placed = 0;
      page_index = 0;
      position = 0;
      page_used = 0;
      record_open = 0;
    endfunction

    function void add_frame(pfe_frame frame);
      int length;
      if (ended)
        return;
      if (frame.is_end()) begin
        end_stream();
        return;
      end

      if (frame.has_error())
        frame_err = 1;
      chunks++;
      length = frame.length();
      for (int i = 0; i < length; i++)
        place(frame.chunk_byte(i), i == 0, frame.lba);
    endfunction

    function int stripe_pages();
      return slots + 2;
    endfunction

    protected function void place(bit [7:0] value, bit chunk_start, bit [63:0] lba);
      if (!page_used) begin
        open_page[page_index] = new(stripes, page_index, KIND_DATA, order[page_index]);
        entry.delete();
        page_used = 1;
        if (!chunk_start)
          entry.push_back(16'h8000);
      end
      if (chunk_start) begin
        entry.push_back(16'(position));
        add_record(lba);
      end

      open_page[page_index].set_byte(position, value);
      position++;
      bytes_placed++;
      if (position == DATA_BYTES)
        finish_page(DATA_BYTES);
    endfunction

    protected function void add_record(bit [63:0] lba);
      if (record_open && lba == record_lba + 64'(record_count)) begin
        record_count++;
        return;
      end
      close_record();
      record_open = 1;
      record_lba = lba;
      record_count = 1;
      record_page = page_index;
      record_offset = position;
    endfunction

    protected function void close_record();
      bit [127:0] record = '0;
      if (!record_open)
        return;
      record[63:0] = record_lba;
      record[79:64] = 16'(record_count);
      record[83:80] = 4'(record_page);
      record[97:84] = 14'(record_offset);
      stripe_records.push_back(record);
      record_open = 0;
    endfunction

    // write the trailer and move to the next page of the stripe
    protected function void finish_page(int data_end);
      pfe_page page = open_page[page_index];
      int base = TRAILER_ROW * ROW_BYTES;
      for (int w = 0; w < TRAILER_ENTRIES; w++)
        page.set_half(base + 2 * w, w < entry.size() ? entry[w] : 16'hFFFF);
      page.set_half(base + 2 * 33, 16'(entry.size()));
      page.set_half(base + 2 * 34, 16'(data_end));
      page.set_half(base + 2 * 35, 16'(page_index));

      page_index++;
      position = 0;
      page_used = 0;
      if (page_index == slots)
        close_stripe(slots);
    endfunction

    protected function void end_stream();
      ended = 1;
      if (page_used)
        finish_page(position);
      if (page_index > 0)
        close_stripe(page_index);
    endfunction

    protected function void close_stripe(int count);
      pfe_page parity = new(stripes, slots, KIND_PARITY, order[slots]);
      pfe_page map = new(stripes, slots + 1, KIND_MAP, order[slots + 1]);
      int summary = 511 * ROW_BYTES;
      bit [31:0] crc;

      close_record();
      for (int i = 0; i < count; i++) begin
        parity.xor_with(open_page[i]);
        pages.push_back(open_page[i]);
      end
      pages.push_back(parity);

      // records two to an even row, then the summary row
      foreach (stripe_records[i])
        map.row[2 * (i / 2)][128 * (i % 2) +: 128] = stripe_records[i];
      map.set_half(summary, 16'(stripe_records.size()));
      map.set_half(summary + 2, 16'(stripes));
      map.set_half(summary + 4, 16'(stripes >> 16));
      map.set_byte(summary + 6, 8'(count));
      map.set_byte(summary + 7, 8'(slots));
      for (int i = 0; i < 10; i++)
        map.set_byte(summary + 8 + i, i < slots + 2 ? {4'd0, order[i]} : 8'hFF);
      crc = pfe_crc32c::of_page(map, CRC_BYTES);
      map.set_half(summary + 28, crc[15:0]);
      map.set_half(summary + 30, crc[31:16]);
      pages.push_back(map);

      records += stripe_records.size();
      stripe_records.delete();
      stripes++;
      page_index = 0;
      position = 0;
      page_used = 0;
    endfunction
  endclass

endpackage
