// ===========================================================================
// lag_tb_pkg.sv - formats and tables of the testbench
// ===========================================================================

package lag_tb_pkg;

    typedef byte unsigned bytes_t[$];

    localparam int KIND_PLAIN      = 0;
    localparam int KIND_COMPRESSED = 1;
    localparam int KIND_INSTALL    = 2;
    localparam int KIND_IDLE       = 3;

    // =======================================================================
    // Checks
    // =======================================================================

    function automatic logic [8:0] crc9(const ref bytes_t data);
        logic [8:0] register;
        logic       feedback;
        register = 9'd0;
        foreach (data[i]) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                feedback = register[8] ^ data[i][bit_index];
                register = {register[7:0], 1'b0};
                if (feedback)
                    register = register ^ 9'h011;
            end
        end
        return register;
    endfunction

    function automatic logic [6:0] crc7(input logic [24:0] bits);
        logic [6:0] register;
        logic       feedback;
        register = 7'd0;
        for (int position = 24; position >= 0; position--) begin
            feedback = register[6] ^ bits[position];
            register = {register[5:0], 1'b0};
            if (feedback)
                register = register ^ 7'h09;
        end
        return register;
    endfunction

    function automatic logic [31:0] header_word(input int seq, input bit first, input bit last, input int kind,
                                                input bit restart, input int length);
        logic [24:0] upper;
        upper = {seq[11:0], first, last, kind[1:0], restart, length[7:0]};
        return {upper, crc7(upper)};
    endfunction

    function automatic bit header_good(input logic [31:0] word);
        if (crc7(word[31:7]) != word[6:0])
            return 0;
        if (word[17:16] == 2'd3)
            return word[14:7] == 8'd0;
        return word[14:7] >= 8'd1 && word[14:7] <= 8'd128;
    endfunction

    // n is later than e when (n - e) mod 4096 is 1 to 2047
    function automatic bit seq_later(input int n, input int e);
        int difference;
        difference = (n - e) & 12'hFFF;
        return difference >= 1 && difference <= 2047;
    endfunction

    function automatic int seq_add(input int n, input int step);
        return (n + step) & 12'hFFF;
    endfunction

    // =======================================================================
    // Segment sizing
    // =======================================================================

    function automatic int effective_code(input int code, input int weight, input int override_value);
        int chosen;
        chosen = override_value[8] ? override_value[7:0] : code;
        return (chosen * (weight[7:0] + 1)) >> 8;
    endfunction

    function automatic int segment_size(input int code);
        int units;
        units = (code + 1) / 16;
        return 8 * (units < 2 ? 2 : units);
    endfunction

    // least TIMEOUT in use at a MIN_CODE, in core cycles
    function automatic int timeout_floor(input int min_code);
        int longest;
        int cycles;
        longest = 0;
        for (int code = (min_code < 1 ? 1 : min_code); code <= 255; code++) begin
            cycles = ((segment_size(code) / 4 + 1) * 255 + code - 1) / code;
            if (cycles > longest)
                longest = cycles;
        end
        // an abandoned segment, ended by the deframer's silence limit
        if (2 * (64 + longest) + 648 > 4 * (64 + longest) + 16)
            return 2 * (64 + longest) + 648;
        return 4 * (64 + longest) + 16;
    endfunction

    // =======================================================================
    // Headers
    // =======================================================================

    function automatic bit eligible(const ref bytes_t frame);
        int ethertype;
        if (frame.size() < 18)
            return 0;
        if (frame[12] != 8'h81 || frame[13] != 8'h00)
            return 0;
        ethertype = {frame[16], frame[17]};
        return !(ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100);
    endfunction

    function automatic bytes_t hash_bytes(const ref bytes_t frame);
        bytes_t data;
        for (int i = 0; i < 12; i++)
            data.push_back(frame[i]);
        data.push_back(frame[14] & 8'h0F);
        data.push_back(frame[15]);
        data.push_back(frame[16]);
        data.push_back(frame[17]);
        return data;
    endfunction

    function automatic int frame_index(const ref bytes_t frame);
        bytes_t data;
        data = hash_bytes(frame);
        return int'(crc9(data));
    endfunction

    // DA, SA, VID and EtherType as one 124-bit key
    function automatic logic [123:0] header_key(const ref bytes_t frame);
        logic [123:0] key;
        key = '0;
        for (int i = 0; i < 12; i++)
            key = {key[115:0], frame[i]};
        key = {key[111:0], frame[14][3:0], frame[15]};
        key = {key[107:0], frame[16], frame[17]};
        return key;
    endfunction

    function automatic bytes_t frame_slice(const ref bytes_t frame, input int first, input int count);
        bytes_t part;
        for (int i = first; i < first + count && i < frame.size(); i++)
            part.push_back(frame[i]);
        return part;
    endfunction

    function automatic bit bytes_equal(const ref bytes_t a, const ref bytes_t b);
        if (a.size() != b.size())
            return 0;
        foreach (a[i])
            if (a[i] != b[i])
                return 0;
        return 1;
    endfunction

    // a is b cut short, at least one byte
    function automatic bit bytes_prefix(const ref bytes_t a, const ref bytes_t b);
        if (a.size() == 0 || a.size() >= b.size())
            return 0;
        foreach (a[i])
            if (a[i] != b[i])
                return 0;
        return 1;
    endfunction

    // =======================================================================
    // Context table of a sender
    // =======================================================================

    class context_table;
        bit           valid[512];
        int           generation[512];
        logic [123:0] key[512];

        function new();
            clear();
        endfunction

        function void clear();
            for (int i = 0; i < 512; i++) begin
                valid[i]      = 0;
                generation[i] = 0;
                key[i]        = '0;
            end
        endfunction

        function bit hit(const ref bytes_t frame);
            int index;
            index = frame_index(frame);
            return valid[index] && key[index] == header_key(frame);
        endfunction

        // kind and carried bytes, as a sender with this table encodes the frame
        function int encode(const ref bytes_t frame, output bytes_t carried, output int ident);
            int index;
            int pcp_dei;
            carried = {};
            ident   = 0;
            if (!eligible(frame)) begin
                carried = frame;
                return KIND_PLAIN;
            end
            index   = frame_index(frame);
            pcp_dei = frame[14] >> 4;
            if (hit(frame)) begin
                ident   = (pcp_dei << 12) | (generation[index] << 9) | index;
                carried = frame_slice(frame, 18, frame.size() - 18);
                carried.push_front(ident[7:0]);
                carried.push_front(ident[15:8]);
                return KIND_COMPRESSED;
            end
            valid[index]      = 1;
            generation[index] = (generation[index] + 1) % 8;
            key[index]        = header_key(frame);
            ident   = (pcp_dei << 12) | (generation[index] << 9) | index;
            carried = frame;
            carried.push_front(ident[7:0]);
            carried.push_front(ident[15:8]);
            return KIND_INSTALL;
        endfunction
    endclass

    // =======================================================================
    // Frames
    // =======================================================================

    class frame_item;
        int     uid;
        bytes_t data;
        bit     may_drop;
        bit     delivered;
        int     kind;
        int     ident;
        longint accepted_cycle;
        longint sent_cycle;
        string  note;

        function new(input int uid, input bytes_t data);
            this.uid       = uid;
            this.data      = data;
            this.may_drop  = 0;
            this.delivered = 0;
            this.kind      = -1;
            this.ident     = 0;
            this.sent_cycle = 0;
            this.note      = "";
        endfunction
    endclass

    function automatic bytes_t make_tagged(input longint da, input longint sa, input int pcp_dei, input int vid,
                                           input int ethertype, input int length, input int stamp);
        bytes_t frame;
        for (int i = 5; i >= 0; i--)
            frame.push_back(da[8*i +: 8]);
        for (int i = 5; i >= 0; i--)
            frame.push_back(sa[8*i +: 8]);
        frame.push_back(8'h81);
        frame.push_back(8'h00);
        frame.push_back({pcp_dei[3:0], vid[11:8]});
        frame.push_back(vid[7:0]);
        frame.push_back(ethertype[15:8]);
        frame.push_back(ethertype[7:0]);
        // payload starts with a stamp, so that every frame differs
        for (int i = 3; i >= 0; i--)
            frame.push_back(stamp[8*i +: 8]);
        while (frame.size() < length)
            frame.push_back(8'(stamp * 7 + frame.size() * 13));
        while (frame.size() > length)
            void'(frame.pop_back());
        return frame;
    endfunction

endpackage
