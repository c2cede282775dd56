// ----------------------------------------------------------------------------
// equalizer_tb.sv : unit testbench of the equalizer and EVM sums
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module equalizer_tb;

    localparam int  LATENCY   = 4;
    localparam int  PASS1_GAP = 10;
    localparam int  TAIL      = LATENCY + 12;
    localparam int  REPORTED  = 10;
    localparam real PI        = 3.14159265358979323846;
    localparam real TURN      = 1048576.0;

    logic        clk_analysis = 1'b0;
    logic        rst_n        = 1'b0;
    logic        bin_valid;
    logic [15:0] bin_i;
    logic [15:0] bin_q;
    logic [5:0]  bin_index;
    logic [1:0]  bin_kind;
    logic [5:0]  bin_symbol;
    logic        bin_pass;
    logic [19:0] phase_common;
    logic [19:0] timing_slope;
    logic [31:0] sfo_slope;
    logic [4:0]  recip_exp;
    logic [1:0]  cfg_modulation;
    logic        equalizer_read_enable;
    logic [7:0]  equalizer_read_address;
    logic [31:0] equalizer_read_data;
    logic        point_valid;
    logic [31:0] point_data;
    logic        point_last;
    logic [31:0] evm_sum;
    logic [15:0] evm_count;

    equalizer dut (.*);

    always #6.25 clk_analysis = ~clk_analysis;

    int cycle  = 0;
    int errors = 0;

    always @(posedge clk_analysis) cycle++;

    // ------------------------------------------------------------------------
    // Store port 1: the word of an address registered on edge t from t + 3 on
    // ------------------------------------------------------------------------
    logic [31:0] store [256];
    logic        read_1;
    logic        read_2;
    logic [7:0]  address_1;
    logic [7:0]  address_2;

    always @(posedge clk_analysis) begin
        read_1    <= equalizer_read_enable;
        address_1 <= equalizer_read_address;
        read_2    <= read_1;
        address_2 <= address_1;
        if (read_2) equalizer_read_data <= store[address_2];
    end

    // ------------------------------------------------------------------------
    // Vector files of model/make_unit_vectors_equalizer.py
    // ------------------------------------------------------------------------
    typedef struct {
        string       name;
        int          modulation;
        real         gain_low;
        real         gain_high;
        real         overdrive;
        int          symbols;
        int          exponent;
        int          gap;
        logic [19:0] phase_common;
        logic [19:0] timing_slope;
        logic [31:0] sfo_slope;
    } case_t;

    string       vector_root = "tests/units/equalizer";
    case_t       cases [$];
    logic [47:0] rows [$];
    logic [31:0] store_words [$];
    int          transmitted_i [$];
    int          transmitted_q [$];
    logic [31:0] exact_points [$];
    longint      exact_sums [$];
    int          exact_counts [$];
    int          row_next         = 0;
    int          transmitted_next = 0;
    int          exact_next       = 0;

    int file_errors = 0;

    function automatic void file_error(input string file, input int line_number, input string text);
        errors++;
        file_errors++;
        if (file_errors <= REPORTED)
            $display("ERROR %s/%s: unparsed line %0d '%s'", vector_root, file, line_numbers[line_number], text);
    endfunction

    // lines without comments, trailing white space removed, and their line numbers
    int line_numbers [$];

    function automatic bit read_lines(input string file, output string lines [$]);
        int    handle;
        int    number;
        string line;
        string path;
        lines.delete();
        line_numbers.delete();
        number = 0;
        path   = {vector_root, "/", file};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            errors++;
            $display("ERROR cannot open %s", path);
            return 1'b0;
        end
        while ($fgets(line, handle) > 0) begin
            number++;
            while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                      || line[line.len() - 1] == " "))
                line = line.substr(0, line.len() - 2);
            if (line.len() >= 2 && line[0] == "/" && line[1] == "/") continue;
            lines.push_back(line);
            line_numbers.push_back(number);
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit hex_line(input string line, input int digits);
        if (line.len() != digits) return 1'b0;
        for (int position = 0; position < digits; position++) begin
            byte character;
            character = line[position];
            if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
                  || (character >= "A" && character <= "F"))) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void check_size(input string file, input int found, input int wanted);
        if (found != wanted) begin
            errors++;
            $display("ERROR %s/%s holds %0d entries, the cases need %0d", vector_root, file, found, wanted);
        end
    endfunction

    task automatic load_vectors();
        string lines [$];
        int    symbols_total;
        int    rows_total;

        // cases
        if (read_lines("cases.txt", lines)) begin
            foreach (lines[n]) begin
                case_t       setup;
                string       name;
                int          modulation;
                real         gain_low;
                real         gain_high;
                real         overdrive;
                int          symbols;
                int          exponent;
                int          gap;
                logic [19:0] phase;
                logic [19:0] slope;
                logic [31:0] drift;
                // a line must read back exactly as it was written
                if ($sscanf(lines[n], "%s %d %f %f %f %d %d %d %h %h %h", name, modulation, gain_low,
                            gain_high, overdrive, symbols, exponent, gap, phase, slope, drift) != 11
                    || $sformatf("%s %0d %0.1f %0.1f %0.1f %0d %0d %0d %05h %05h %08h", name, modulation,
                                 gain_low, gain_high, overdrive, symbols, exponent, gap, phase, slope,
                                 drift) != lines[n]
                    || modulation < 0 || modulation > 3 || symbols < 1 || symbols > 63
                    || exponent < 13 || exponent > 27 || gap < 0) begin
                    file_error("cases.txt", n, lines[n]);
                    continue;
                end
                setup.name         = name;
                setup.modulation   = modulation;
                setup.gain_low     = gain_low;
                setup.gain_high    = gain_high;
                setup.overdrive    = overdrive;
                setup.symbols      = symbols;
                setup.exponent     = exponent;
                setup.gap          = gap;
                setup.phase_common = phase;
                setup.timing_slope = slope;
                setup.sfo_slope    = drift;
                cases.push_back(setup);
            end
        end

        // inputs of every edge, store words, transmitted levels, exact points and sums
        if (read_lines("bins.hex", lines)) begin
            foreach (lines[n]) begin
                logic [47:0] row;
                if (!hex_line(lines[n], 12) || $sscanf(lines[n], "%h", row) != 1) file_error("bins.hex", n, lines[n]);
                else rows.push_back(row);
            end
        end
        if (read_lines("store.hex", lines)) begin
            foreach (lines[n]) begin
                logic [31:0] word;
                if (!hex_line(lines[n], 8) || $sscanf(lines[n], "%h", word) != 1) file_error("store.hex", n, lines[n]);
                else store_words.push_back(word);
            end
        end
        if (read_lines("transmitted.txt", lines)) begin
            foreach (lines[n]) begin
                int level_i;
                int level_q;
                if ($sscanf(lines[n], "%d %d", level_i, level_q) != 2
                    || $sformatf("%0d %0d", level_i, level_q) != lines[n]) begin
                    file_error("transmitted.txt", n, lines[n]);
                end else begin
                    transmitted_i.push_back(level_i);
                    transmitted_q.push_back(level_q);
                end
            end
        end
        if (read_lines("points.hex", lines)) begin
            foreach (lines[n]) begin
                logic [31:0] word;
                if (!hex_line(lines[n], 8) || $sscanf(lines[n], "%h", word) != 1) file_error("points.hex", n, lines[n]);
                else exact_points.push_back(word);
            end
        end
        if (read_lines("sums.txt", lines)) begin
            foreach (lines[n]) begin
                string  name;
                longint sum;
                int     count;
                if ($sscanf(lines[n], "%s %d %d", name, sum, count) != 3
                    || $sformatf("%s %0d %0d", name, sum, count) != lines[n] || n >= cases.size() || name != cases[n].name) begin
                    file_error("sums.txt", n, lines[n]);
                end else begin
                    exact_sums.push_back(sum);
                    exact_counts.push_back(count);
                end
            end
        end

        // a short or long file fails before the first edge
        symbols_total = 0;
        rows_total    = 6;
        foreach (cases[n]) begin
            symbols_total += cases[n].symbols;
            rows_total    += 4 * 64 + PASS1_GAP + cases[n].gap + 64 * cases[n].symbols + TAIL;
        end
        if (cases.size() == 0) begin
            errors++;
            $display("ERROR %s/cases.txt holds no case", vector_root);
        end
        check_size("bins.hex", rows.size(), rows_total);
        check_size("store.hex", store_words.size(), 256 * cases.size());
        check_size("transmitted.txt", transmitted_i.size(), 48 * symbols_total);
        check_size("points.hex", exact_points.size(), 48 * symbols_total);
        check_size("sums.txt", exact_sums.size(), cases.size());
        $display("vectors %s: %0d cases, %0d edges, %0d exact points", vector_root, cases.size(), rows.size(),
                 exact_points.size());
    endtask

    // ------------------------------------------------------------------------
    // Rounding and bin classes
    // ------------------------------------------------------------------------
    function automatic int round_real(input real value);
        return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    endfunction

    function automatic real absolute(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic bit data_bin(input int bin);
        return bin >= 6 && bin <= 58 && bin != 11 && bin != 25 && bin != 32 && bin != 39 && bin != 53;
    endfunction

    function automatic bit used_bin(input int bin);
        return bin >= 6 && bin <= 58 && bin != 32;
    endfunction

    // max(|I|, |Q|) + min(|I|, |Q|) / 2
    function automatic int bin_magnitude(input int value_i, input int value_q);
        int magnitude_i;
        int magnitude_q;
        magnitude_i = (value_i < 0) ? -value_i : value_i;
        magnitude_q = (value_q < 0) ? -value_q : value_q;
        return (magnitude_i > magnitude_q) ? magnitude_i + magnitude_q / 2 : magnitude_q + magnitude_i / 2;
    endfunction

    // ------------------------------------------------------------------------
    // Constellations with the 802.11 normalization, Q3.13
    // ------------------------------------------------------------------------
    function automatic int axis_levels(input int modulation);
        case (modulation)
            0, 1:    return 1;
            2:       return 2;
            default: return 4;
        endcase
    endfunction

    function automatic real axis_scale(input int modulation);
        case (modulation)
            0:       return 1.0;
            1:       return 1.0 / $sqrt(2.0);
            2:       return 1.0 / $sqrt(10.0);
            default: return 1.0 / $sqrt(42.0);
        endcase
    endfunction

    // squared distance to the nearest rounded level of one axis
    function automatic longint axis_error(input int value, input int modulation, input bit quadrature);
        longint best;
        int     magnitude;
        magnitude = (value < 0) ? -value : value;
        if (modulation == 0 && quadrature) return longint'(magnitude) * longint'(magnitude);
        best = -1;
        for (int level = 0; level < axis_levels(modulation); level++) begin
            int     target;
            longint distance;
            target   = round_real(8192.0 * real'(2 * level + 1) * axis_scale(modulation));
            distance = longint'(magnitude) - longint'(target);
            distance = distance * distance;
            if (best < 0 || distance < best) best = distance;
        end
        return best;
    endfunction

    // ------------------------------------------------------------------------
    // Expected points
    // ------------------------------------------------------------------------
    typedef struct {
        real reference_i;
        real reference_q;
        real ideal_i;
        real ideal_q;
        real tolerance;
        real ideal_tolerance;
        int  exact_i;
        int  exact_q;
        int  symbol;
        int  bin;
        int  value_i;
        int  value_q;
        int  recip_i;
        int  recip_q;
        int  phase;
        bit  last;
        int  cycle;
    } point_t;

    point_t expected [$];

    string  case_name;
    int     case_modulation;
    int     case_exponent;
    longint evm_expected;
    int     count_expected;
    real    worst_error;
    real    case_worst;
    int     points_checked;
    int     exact_mismatches;
    int     case_mismatches;

    task automatic check_point();
        point_t entry;
        int     actual_i;
        int     actual_q;
        real    error_i;
        real    error_q;
        if (expected.size() == 0) begin
            errors++;
            $display("ERROR point with no bin in flight");
            return;
        end
        entry    = expected.pop_front();
        actual_i = int'($signed(point_data[31:16]));
        actual_q = int'($signed(point_data[15:0]));
        if (cycle - entry.cycle != LATENCY) begin
            errors++;
            $display("ERROR point latency %0d, expected %0d", cycle - entry.cycle, LATENCY);
        end
        if (point_last != entry.last) begin
            errors++;
            $display("ERROR point_last %0b, expected %0b", point_last, entry.last);
        end
        error_i = absolute(real'(actual_i) - entry.reference_i);
        error_q = absolute(real'(actual_q) - entry.reference_q);
        if (error_i > case_worst) case_worst = error_i;
        if (error_q > case_worst) case_worst = error_q;
        if (error_i / entry.tolerance > worst_error) worst_error = error_i / entry.tolerance;
        if (error_q / entry.tolerance > worst_error) worst_error = error_q / entry.tolerance;
        if (error_i > entry.tolerance || error_q > entry.tolerance) begin
            errors++;
            $display("ERROR point (%0d, %0d), reference (%0.2f, %0.2f), tolerance %0.2f",
                     actual_i, actual_q, entry.reference_i, entry.reference_q, entry.tolerance);
        end
        if (absolute(real'(actual_i) - entry.ideal_i) > entry.ideal_tolerance ||
            absolute(real'(actual_q) - entry.ideal_q) > entry.ideal_tolerance) begin
            errors++;
            $display("ERROR point (%0d, %0d), transmitted (%0.1f, %0.1f)",
                     actual_i, actual_q, entry.ideal_i, entry.ideal_q);
        end

        // the bit-exact model's point
        if (actual_i != entry.exact_i || actual_q != entry.exact_q) begin
            errors++;
            exact_mismatches++;
            case_mismatches++;
            if (exact_mismatches <= REPORTED)
                $display("ERROR point (%0d, %0d), exact (%0d, %0d): case %s, symbol %0d, bin %0d, Y (%0d, %0d), R (%0d, %0d), phase %0d, E %0d",
                         actual_i, actual_q, entry.exact_i, entry.exact_q, case_name, entry.symbol, entry.bin,
                         entry.value_i, entry.value_q, entry.recip_i, entry.recip_q, entry.phase, case_exponent);
        end

        evm_expected += (axis_error(actual_i, case_modulation, 1'b0)
                       + axis_error(actual_q, case_modulation, 1'b1)) >>> 8;
        if (evm_expected > 64'hFFFF_FFFF) evm_expected = 64'hFFFF_FFFF;
        count_expected++;
        points_checked++;
    endtask

    always @(negedge clk_analysis) begin
        if (rst_n && point_valid) check_point();
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    function automatic logic [47:0] next_row();
        if (row_next >= rows.size()) begin
            errors++;
            $display("ERROR bins.hex ends at row %0d", row_next);
            return '0;
        end
        row_next++;
        return rows[row_next - 1];
    endfunction

    // {valid, pass, kind, symbol, index, I, Q}
    function automatic void apply_row(input logic [47:0] row);
        bin_valid  = row[47];
        bin_pass   = row[46];
        bin_kind   = row[45:44];
        bin_symbol = row[43:38];
        bin_index  = row[37:32];
        bin_i      = row[31:16];
        bin_q      = row[15:0];
    endfunction

    task automatic drive_bin(input int index, input int kind, input int symbol, input bit pass,
                             output int value_i, output int value_q);
        logic [47:0] row;
        row = next_row();
        if (row[47] !== 1'b1 || row[46] !== pass || int'(row[45:44]) != kind || int'(row[43:38]) != symbol
            || int'(row[37:32]) != index) begin
            errors++;
            $display("ERROR bins.hex row %0d holds %012h, expected bin %0d of kind %0d, symbol %0d, pass %0d",
                     row_next - 1, row, index, kind, symbol, pass);
        end
        value_i = int'($signed(row[31:16]));
        value_q = int'($signed(row[15:0]));
        @(negedge clk_analysis);
        apply_row(row);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            logic [47:0] row;
            row = next_row();
            if (row[47] !== 1'b0) begin
                errors++;
                $display("ERROR bins.hex row %0d holds %012h, expected an idle edge", row_next - 1, row);
            end
            @(negedge clk_analysis);
            apply_row(row);
        end
    endtask

    // slope of symbol s in 2^-20 turn as the specification rounds it
    function automatic int symbol_slope(input int symbol);
        logic [27:0] fine;
        fine = 28'({timing_slope, 8'd0}) + 28'(sfo_slope) * 28'(symbol);
        return int'(20'((fine + 28'd128) >> 8));
    endfunction

    // One capture: the LTF of pass 1 sets E, the store holds round(2^E / H),
    // and pass 2 carries points rotated by the phase the equalizer removes.
    task automatic run_case(input int number);
        case_t  setup;
        int     modulation;
        int     symbols;
        real    overdrive;
        int     value_i;
        int     value_q;
        longint total;
        int     leading;
        int     exponent;
        int     errors_before;
        bit     clipped [64];
        setup            = cases[number];
        modulation       = setup.modulation;
        symbols          = setup.symbols;
        overdrive        = setup.overdrive;
        errors_before    = errors;
        case_name        = setup.name;
        case_modulation  = modulation;
        case_exponent    = setup.exponent;
        case_mismatches  = 0;
        cfg_modulation   = 2'(modulation);
        $display("case %s: modulation %0d, E %0d, %0d symbols", case_name, modulation, setup.exponent, symbols);

        for (int word = 0; word < 256; word++) store[word] = store_words[256 * number + word];
        for (int bin = 0; bin < 64; bin++) begin
            int recip_i;
            int recip_q;
            recip_i      = int'($signed(store[bin][31:16]));
            recip_q      = int'($signed(store[bin][15:0]));
            clipped[bin] = (recip_i == 32767 || recip_i == -32768 || recip_q == 32767 || recip_q == -32768);
        end

        // pass 1: LTF bodies, which set E, and two data symbols
        total = 0;
        for (int kind = 0; kind < 2; kind++) begin
            for (int bin = 0; bin < 64; bin++) begin
                drive_bin(bin, kind, 0, 1'b0, value_i, value_q);
                if (used_bin(bin)) total += longint'(bin_magnitude(value_i, value_q));
            end
        end
        for (int symbol = 0; symbol < 2; symbol++) begin
            for (int bin = 0; bin < 64; bin++) drive_bin(bin, 2, symbol, 1'b0, value_i, value_q);
        end

        // E = 5 + leading one of the magnitude sum over both bodies, 13 to 27
        leading = 0;
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            if (total >= (64'd1 << bit_index)) leading = bit_index;
        end
        exponent = (leading + 5 < 13) ? 13 : leading + 5;
        if (exponent != setup.exponent) begin
            errors++;
            $display("ERROR E %0d of the LTF bins, %0d in cases.txt", exponent, setup.exponent);
        end
        idle(PASS1_GAP);
        // the estimator sets RECIP_EXP in pass 1
        recip_exp = 5'(exponent);

        // the solve sets the estimate between the passes
        phase_common = setup.phase_common;
        timing_slope = setup.timing_slope;
        sfo_slope    = setup.sfo_slope;
        idle(setup.gap);

        evm_expected   = 0;
        count_expected = 0;
        case_worst     = 0.0;
        for (int symbol = 0; symbol < symbols; symbol++) begin
            int slope;
            slope = symbol_slope(symbol);
            for (int bin = 0; bin < 64; bin++) begin
                real         ideal_i;
                real         ideal_q;
                real         angle;
                logic [19:0] phase;
                point_t      entry;
                phase = 20'(phase_common + 20'((bin - 32) * slope));
                angle = 2.0 * PI * real'(phase) / TURN;
                drive_bin(bin, 2, symbol, 1'b1, value_i, value_q);
                if (data_bin(bin)) begin
                    real recip_i;
                    real recip_q;
                    real product_i;
                    real product_q;
                    real size;
                    real divisor;
                    ideal_i   = real'(transmitted_i[transmitted_next]) * axis_scale(modulation) * overdrive;
                    ideal_q   = (modulation == 0) ? 0.0
                              : real'(transmitted_q[transmitted_next]) * axis_scale(modulation) * overdrive;
                    transmitted_next++;
                    recip_i   = real'($signed(store[bin][31:16]));
                    recip_q   = real'($signed(store[bin][15:0]));
                    divisor   = 2.0 ** (exponent - 13);
                    product_i = (value_i * recip_i - value_q * recip_q) / divisor;
                    product_q = (value_i * recip_q + value_q * recip_i) / divisor;
                    // reference Y R exp(-j phase) / 2^(E-13), saturated
                    entry.reference_i = product_i * $cos(angle) + product_q * $sin(angle);
                    entry.reference_q = product_q * $cos(angle) - product_i * $sin(angle);
                    if (entry.reference_i > 32767.0) entry.reference_i = 32767.0;
                    if (entry.reference_i < -32768.0) entry.reference_i = -32768.0;
                    if (entry.reference_q > 32767.0) entry.reference_q = 32767.0;
                    if (entry.reference_q < -32768.0) entry.reference_q = -32768.0;
                    // Bounds: rotation factor 6e-4 of the point, rounding of
                    // Z (0.71 |Y| / 2^(E-13)) and of the point (0.5).
                    size = $sqrt(product_i * product_i + product_q * product_q);
                    entry.tolerance = 0.5 + 6.0e-4 * size
                                    + 0.71 * $sqrt(real'(value_i * value_i + value_q * value_q)) / divisor;
                    // against the transmitted point: rounding of Y (0.5 / |H|) and of
                    // R (0.5 |H| / 2^E), both relative, with a margin of two
                    entry.ideal_i         = (ideal_i * 8192.0 > 32767.0) ? 32767.0 :
                                            ((ideal_i * 8192.0 < -32768.0) ? -32768.0 : ideal_i * 8192.0);
                    entry.ideal_q         = (ideal_q * 8192.0 > 32767.0) ? 32767.0 :
                                            ((ideal_q * 8192.0 < -32768.0) ? -32768.0 : ideal_q * 8192.0);
                    entry.ideal_tolerance = 16.0 + 8192.0 * overdrive
                                          * (2.0 / setup.gain_low + 2.0 * setup.gain_high / (2.0 ** exponent));
                    // a saturated reciprocal, more than 19 dB below the mean, leaves its direction
                    if (clipped[bin]) entry.ideal_tolerance = 65536.0;
                    entry.exact_i         = int'($signed(exact_points[exact_next][31:16]));
                    entry.exact_q         = int'($signed(exact_points[exact_next][15:0]));
                    exact_next++;
                    entry.symbol          = symbol;
                    entry.bin             = bin;
                    entry.value_i         = value_i;
                    entry.value_q         = value_q;
                    entry.recip_i         = int'(recip_i);
                    entry.recip_q         = int'(recip_q);
                    entry.phase           = int'(phase);
                    entry.last            = (bin == 58);
                    entry.cycle           = cycle;
                    expected.push_back(entry);
                end
            end
        end
        idle(TAIL);

        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %0d points missing", expected.size());
            expected.delete();
        end
        if (evm_count != 16'(count_expected)) begin
            errors++;
            $display("ERROR evm_count %0d, expected %0d", evm_count, count_expected);
        end
        if (evm_sum != 32'(evm_expected)) begin
            errors++;
            $display("ERROR evm_sum %0d, expected %0d", evm_sum, evm_expected);
        end
        if (longint'(evm_sum) != exact_sums[number] || int'(evm_count) != exact_counts[number]) begin
            errors++;
            $display("ERROR evm_sum %0d and evm_count %0d, exact %0d and %0d", evm_sum, evm_count,
                     exact_sums[number], exact_counts[number]);
        end
        $display("case %s: %0d points, largest error %0.2f LSB, %0d differ from exact, evm_sum %0d, evm_count %0d, %0d errors",
                 case_name, count_expected, case_worst, case_mismatches, evm_sum, evm_count, errors - errors_before);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    initial begin
        bin_valid        = 1'b0;
        bin_pass         = 1'b0;
        bin_kind         = 2'd0;
        bin_symbol       = 6'd0;
        phase_common     = '0;
        timing_slope     = '0;
        sfo_slope        = '0;
        cfg_modulation   = 2'd0;
        worst_error      = 0.0;
        points_checked   = 0;
        exact_mismatches = 0;
        if ($value$plusargs("vectors=%s", vector_root)) $display("vectors from %s", vector_root);
        load_vectors();
        if (errors != 0) begin
            $display("BENCH FAIL (%0d errors in the vector files)", errors);
            $finish;
        end

        idle(3);
        rst_n = 1'b1;
        idle(3);
        foreach (cases[number]) run_case(number);

        if (row_next != rows.size() || transmitted_next != transmitted_i.size() || exact_next != exact_points.size()) begin
            errors++;
            $display("ERROR %0d of %0d edges, %0d of %0d transmitted and %0d of %0d exact points used",
                     row_next, rows.size(), transmitted_next, transmitted_i.size(), exact_next, exact_points.size());
        end
        $display("FIGURE equalizer_latency_cycles %0d", LATENCY);
        $display("FIGURE equalizer_worst_error_share %0.3f", worst_error);
        $display("FIGURE equalizer_exact_mismatches %0d", exact_mismatches);
        $display("%0d points checked, %0d of them against exact points", points_checked, exact_next);
        if (errors == 0 && points_checked > 0 && points_checked == exact_points.size()) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
