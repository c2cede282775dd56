// ----------------------------------------------------------------------------
// rxm_tb_case.svh : reference model cases and their expected values
// ----------------------------------------------------------------------------

    localparam int CASE_POINTS = 48 * 48;

    // ------------------------------------------------------------------------
    // Case contents
    // ------------------------------------------------------------------------
    string       case_loaded       = "";
    logic [23:0] case_samples [16384];
    int          case_sample_count = 0;
    logic [31:0] case_tx      [CASE_POINTS];
    logic [31:0] case_model   [CASE_POINTS];
    logic [31:0] case_channel [64];
    logic [27:0] case_pilots  [192];
    int          case_tx_count     = 0;
    int          case_model_count  = 0;
    int          case_channel_count = 0;
    int          case_pilot_count  = 0;
    string       case_keys [string];

    // configuration of config.txt
    int          cfg_detect        = 0;
    int          cfg_power_min     = 0;
    int          cfg_pretrigger    = 0;
    int          cfg_symbols       = 0;
    int          cfg_modulation    = 0;
    int          cfg_ltf_min       = 0;
    int          cfg_arm_at        = 0;

    // expected values of expected.txt, for the symbol count in use
    int          expected_trigger  = -1;
    int          expected_depth    = 0;
    int          expected_end_code = -1;
    int          expected_symbols  = 0;
    real         expected_evm_power = 0.0;
    real         tolerance_point   = 0.0;

    // ------------------------------------------------------------------------
    // File readers
    // ------------------------------------------------------------------------
    function automatic string case_path(string name, string file);
        return {case_root, "/", name, "/", file};
    endfunction

    // Hex word files carry '//' comment lines and one word a line.
    logic [31:0] file_words [16384];

    function automatic int read_words(string path, int limit);
        int    handle;
        int    count;
        string line;
        logic [31:0] word;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return 0;
        end
        count = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) continue;
            if ($sscanf(line, "%h", word) != 1) begin
                fail($sformatf("%s: unparsed line '%s'", path, line.substr(0, line.len() - 2)));
                continue;
            end
            if (count < limit) file_words[count] = word;
            count++;
        end
        $fclose(handle);
        if (count > limit) fail($sformatf("%s holds %0d words, the bench keeps %0d", path, count, limit));
        return (count > limit) ? limit : count;
    endfunction

    // key value lines, the rest of a line after the value is ignored
    function automatic bit read_pairs(string path, ref string pairs [string]);
        int    handle;
        string line;
        string key;
        string value;

        handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) continue;
            if ($sscanf(line, "%s %s", key, value) != 2) begin
                fail($sformatf("%s: unparsed line '%s'", path, line.substr(0, line.len() - 2)));
                continue;
            end
            pairs[key] = value;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic void read_keys(string path, bit required);
        if (!read_pairs(path, case_keys) && required) fail($sformatf("cannot open %s", path));
    endfunction

    function automatic bit file_present(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit has_key(string key);
        return case_keys.exists(key) && case_keys[key] != "none";
    endfunction

    function automatic longint key_int(string key);
        if (!case_keys.exists(key)) begin
            fail($sformatf("case %s gives no %s", case_loaded, key));
            return 0;
        end
        return text_int(case_keys[key], key);
    endfunction

    function automatic longint text_int(string text, string key);
        longint value;
        if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
            void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
        end else if ($sscanf(text, "%d", value) != 1) begin
            fail($sformatf("case %s: %s is '%s', not a number", case_loaded, key, text));
            value = 0;
        end
        return value;
    endfunction

    function automatic real key_real(string key);
        real value;
        if (!case_keys.exists(key)) begin
            fail($sformatf("case %s gives no %s", case_loaded, key));
            return 0.0;
        end
        if ($sscanf(case_keys[key], "%f", value) != 1) value = 0.0;
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Loading
    // ------------------------------------------------------------------------
    // A swept case keeps one value set for each symbol count, under keys
    // with a '.N' suffix and in model_points.N.hex. A negative count loads
    // a case without a sweep.
    localparam int NO_SWEEP = -1;

    string sweep_suffix = "";

    function automatic string skey(string key);
        return {key, sweep_suffix};
    endfunction

    // tolerance of a key, for this symbol count where the case has one
    function automatic string tkey(string key);
        if (case_keys.exists({"tol.", key, sweep_suffix})) return {"tol.", key, sweep_suffix};
        return {"tol.", key};
    endfunction

    task automatic load_case(input string name, input int sweep_symbols);
        string       points_file;
        real         model_error;
        real         tx_sum;
        int          count;

        case_keys.delete();
        case_loaded  = name;
        sweep_suffix = (sweep_symbols >= 0) ? $sformatf(".%0d", sweep_symbols) : "";

        // samples
        case_sample_count = read_words(case_path(name, "samples.hex"), 16384);
        for (int index = 0; index < case_sample_count; index++) case_samples[index] = file_words[index][23:0];

        // configuration
        read_keys(case_path(name, "config.txt"), 1'b1);
        cfg_detect     = int'(key_int("DETECT"));
        cfg_power_min  = int'(key_int("POWER_MIN"));
        cfg_pretrigger = int'(key_int("PRETRIGGER"));
        cfg_symbols    = (sweep_symbols >= 0) ? sweep_symbols : int'(key_int("SYMBOLS"));
        cfg_modulation = int'(key_int("MODULATION"));
        cfg_ltf_min    = int'(key_int("LTF_MIN"));
        cfg_arm_at     = int'(key_int("ARM_AT"));

        // expected values
        read_keys(case_path(name, "expected.txt"), 1'b1);
        expected_depth    = int'(key_int("pretrigger_used"));
        expected_trigger  = has_key("detect_sample") ? int'(key_int("detect_sample")) : -1;
        expected_end_code = has_key(skey("end_code")) ? int'(key_int(skey("end_code"))) : -1;
        expected_symbols  = has_key(skey("data_symbols")) ? int'(key_int(skey("data_symbols"))) : 0;
        tolerance_point   = (expected_end_code == 0) ? key_real(tkey("point")) : 0.0;
        if (expected_trigger >= 0 && expected_end_code < 0) begin
            fail($sformatf("case %s detects but gives no end code", name));
        end

        // points
        case_tx_count    = 0;
        case_model_count = 0;
        if (expected_end_code == 0) begin
            case_tx_count = read_words(case_path(name, "tx_points.hex"), CASE_POINTS);
            for (int index = 0; index < case_tx_count; index++) case_tx[index] = file_words[index];
            points_file = {"model_points", sweep_suffix, ".hex"};
            case_model_count = read_words(case_path(name, points_file), CASE_POINTS);
            for (int index = 0; index < case_model_count; index++) case_model[index] = file_words[index];
            count = 48 * expected_symbols;
            if (case_model_count != count) fail($sformatf("%s: %s holds %0d points, expected %0d", name, points_file, case_model_count, count));
            if (case_tx_count < count) fail($sformatf("%s: tx_points.hex holds %0d points, expected %0d", name, case_tx_count, count));

            // the model's EVM against the transmitted points
            model_error = 0.0;
            tx_sum      = 0.0;
            for (int index = 0; index < count && index < case_model_count && index < case_tx_count; index++) begin
                model_error += pair_distance_squared(case_model[index], case_tx[index]);
                tx_sum      += pair_power(case_tx[index]);
            end
            expected_evm_power = (tx_sum > 0.0) ? model_error / tx_sum : 0.0;
        end

        // store image
        case_channel_count = 0;
        case_pilot_count   = 0;
        if (expected_end_code == 0 && sweep_symbols < 0) begin
            case_channel_count = read_words(case_path(name, "channel.hex"), 64);
            for (int index = 0; index < case_channel_count; index++) case_channel[index] = file_words[index];
            case_pilot_count = read_words(case_path(name, "pilot_phases.hex"), 192);
            for (int index = 0; index < case_pilot_count; index++) case_pilots[index] = file_words[index][27:0];
        end

        load_exact(name);
        if (expected_trigger >= 0 && exact_keys_present && exact_int("detect_sample") != expected_trigger) begin
            fail($sformatf("case %s: exact.txt detects on sample %0d, expected.txt on %0d", name,
                           exact_int("detect_sample"), expected_trigger));
        end

        note($sformatf("case %s%s: %0d samples, trigger %0d, end code %0d, %0d symbols, depth %0d",
                       name, sweep_suffix, case_sample_count, expected_trigger, expected_end_code,
                       expected_symbols, expected_depth));
    endtask

    // ------------------------------------------------------------------------
    // Exact values of the bit-exact model
    // ------------------------------------------------------------------------
    // The files are read where the model wrote them. A check that needs one
    // asks for it through the functions below, which fail when it is missing.
    // A store word that the model writes as x keeps earlier contents, so its
    // bits are left out of the known mask and never compared.
    localparam int EXACT_STORE_WORDS = 256;

    string       exact_keys [string];
    bit          exact_keys_present  = 1'b0;
    logic [31:0] exact_points [CASE_POINTS];
    int          exact_point_count   = -1;
    logic [31:0] exact_store [EXACT_STORE_WORDS];
    logic [31:0] exact_store_known [EXACT_STORE_WORDS];
    int          exact_store_count   = -1;
    logic [31:0] exact_channel [64];
    int          exact_channel_count = -1;

    // a word file if present, with its count, or -1
    function automatic int read_words_present(string path, int limit);
        if (!file_present(path)) return -1;
        return read_words(path, limit);
    endfunction

    // store words with x digits, a digit at a time
    function automatic int read_store_words(string path);
        int          handle;
        int          count;
        int          digits;
        int          value;
        string       line;
        logic [31:0] word;
        logic [31:0] known;
        bit          bad;

        if (!file_present(path)) return -1;
        handle = $fopen(path, "r");
        count  = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) continue;
            word   = '0;
            known  = '0;
            digits = 0;
            bad    = 1'b0;
            for (int index = 0; index < line.len(); index++) begin
                byte character;
                character = line[index];
                if (character == " " || character == "\t" || character == "\n" || character == "\r") continue;
                if (character >= "0" && character <= "9") value = int'(character) - "0";
                else if (character >= "a" && character <= "f") value = int'(character) - "a" + 10;
                else if (character >= "A" && character <= "F") value = int'(character) - "A" + 10;
                else if (character == "x" || character == "X") value = -1;
                else bad = 1'b1;
                digits++;
                word  = word << 4;
                known = known << 4;
                if (value >= 0) begin
                    word[3:0]  = 4'(value);
                    known[3:0] = 4'hF;
                end
            end
            if (bad || digits != 8) begin
                fail($sformatf("%s: unparsed line '%s'", path, line.substr(0, line.len() - 2)));
                continue;
            end
            if (count < EXACT_STORE_WORDS) begin
                exact_store[count]       = word;
                exact_store_known[count] = known;
            end
            count++;
        end
        $fclose(handle);
        if (count > EXACT_STORE_WORDS) fail($sformatf("%s holds %0d words, the bench keeps %0d", path, count, EXACT_STORE_WORDS));
        return (count > EXACT_STORE_WORDS) ? EXACT_STORE_WORDS : count;
    endfunction

    function automatic void load_exact(string name);
        exact_keys.delete();
        exact_keys_present = read_pairs(case_path(name, "exact.txt"), exact_keys);

        exact_point_count = read_words_present(case_path(name, {"exact_points", sweep_suffix, ".hex"}), CASE_POINTS);
        for (int index = 0; index < exact_point_count; index++) exact_points[index] = file_words[index];

        exact_store_count = read_store_words(case_path(name, {"exact_store", sweep_suffix, ".hex"}));

        exact_channel_count = read_words_present(case_path(name, "exact_channel.hex"), 64);
        for (int index = 0; index < exact_channel_count; index++) exact_channel[index] = file_words[index];
    endfunction

    function automatic longint exact_int(string key);
        if (!exact_keys_present) begin
            fail($sformatf("case %s has no exact.txt, needed for %s", case_loaded, key));
            return 0;
        end
        if (!exact_keys.exists(key)) begin
            fail($sformatf("case %s: exact.txt gives no %s", case_loaded, key));
            return 0;
        end
        return text_int(exact_keys[key], key);
    endfunction

    // a key of this symbol count where the case sweeps it
    function automatic longint exact_key(string key);
        if (exact_keys.exists(skey(key))) return exact_int(skey(key));
        return exact_int(key);
    endfunction

    function automatic bit exact_points_ready(string what);
        if (exact_point_count < 0) begin
            fail($sformatf("%s: case %s has no exact_points%s.hex", what, case_loaded, sweep_suffix));
            return 1'b0;
        end
        if (exact_point_count != 48 * expected_symbols) begin
            fail($sformatf("%s: exact_points%s.hex of %s holds %0d points, expected %0d", what, sweep_suffix,
                           case_loaded, exact_point_count, 48 * expected_symbols));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit exact_store_ready(string what);
        if (exact_store_count < 0) begin
            fail($sformatf("%s: case %s has no exact_store%s.hex", what, case_loaded, sweep_suffix));
            return 1'b0;
        end
        if (exact_store_count != EXACT_STORE_WORDS) begin
            fail($sformatf("%s: exact_store%s.hex of %s holds %0d words, expected %0d", what, sweep_suffix, case_loaded,
                           exact_store_count, EXACT_STORE_WORDS));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit exact_channel_ready(string what);
        if (exact_channel_count < 0) begin
            fail($sformatf("%s: case %s has no exact_channel.hex", what, case_loaded));
            return 1'b0;
        end
        if (exact_channel_count != 64) begin
            fail($sformatf("%s: exact_channel.hex of %s holds %0d words, expected 64", what, case_loaded,
                           exact_channel_count));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic real pair_distance_squared(logic [31:0] first, logic [31:0] second);
        real delta_i;
        real delta_q;
        delta_i = real'($signed(first[31:16])) - real'($signed(second[31:16]));
        delta_q = real'($signed(first[15:0])) - real'($signed(second[15:0]));
        return delta_i * delta_i + delta_q * delta_q;
    endfunction

    function automatic real pair_power(logic [31:0] word);
        real value_i;
        real value_q;
        value_i = real'($signed(word[31:16]));
        value_q = real'($signed(word[15:0]));
        return value_i * value_i + value_q * value_q;
    endfunction
