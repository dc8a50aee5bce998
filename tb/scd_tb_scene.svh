// Scene model, stimulus data and scoreboard

    localparam logic [11:0] A_ID = 12'h000;
    localparam logic [11:0] A_CTRL = 12'h004;
    localparam logic [11:0] A_STATUS = 12'h008;
    localparam logic [11:0] A_ERROR = 12'h00C;
    localparam logic [11:0] A_THR_NDSI = 12'h010;
    localparam logic [11:0] A_THR_NIR = 12'h014;
    localparam logic [11:0] A_THR_COLD = 12'h018;
    localparam logic [11:0] A_THR_BRIGHT = 12'h01C;
    localparam logic [11:0] A_DEM_POS = 12'h020;
    localparam logic [11:0] A_DEM_LO = 12'h024;
    localparam logic [11:0] A_DEM_HI = 12'h028;
    localparam logic [11:0] A_DEM_ROW_DONE = 12'h02C;
    localparam logic [11:0] A_SUN_ADDR = 12'h030;
    localparam logic [11:0] A_SUN_LO = 12'h034;
    localparam logic [11:0] A_SUN_HI = 12'h038;
    localparam logic [11:0] A_SUN_DONE = 12'h03C;
    localparam logic [11:0] A_MBIST_FAIL = 12'h040;
    localparam logic [31:0] ID_VALUE = 32'h5CD0_0104;

    localparam int E_EARLY = 0;
    localparam int E_LINE_LENGTH = 1;
    localparam int E_SUN_UNDERRUN = 2;
    localparam int E_DEM_UNDERRUN = 3;
    localparam int E_MBIST_BEAT = 4;

    localparam logic [47:0] THRESH_RESET = {12'd1600, 12'd2800, 12'd450, 12'sd410};
    localparam int MAX_LATENCY = 32;
    localparam int HANDOFF_DEPTH = 2;

    // Cycles from a line's first beat at the pins to sun_start at the strips: ingress 2, sequencer 1,
    // strip input 1
    localparam int SWEEP_LATENCY = 4;

    // Ray lanes, read from ID[7:0] at the start of every run
    int lanes = 4;

    // Model of what the host has written
    logic [63:0] ring_model [0:31][0:255];
    logic [63:0] sun_model [0:1][0:511];
    bit sun_loaded [0:1];
    logic [47:0] thresh_model = THRESH_RESET;
    int complete_rows = 0;
    int base_row = 0;
    int dem_position = 0;

    // Model of the scene
    bit scene_on = 0;
    bit ready_model = 0;
    bit mbist_model = 0;
    int line_index = 0;
    int beat_index = 0;
    bit line_open = 0;
    int active_table = 0;
    logic [63:0] line_word;
    logic [63:0] next_word;
    logic [47:0] line_thresh;
    logic [31:0] line_tag;
    logic [63:0] corrector_row [0:255];
    logic [63:0] corrector_alt [0:255];
    logic [255:0] shadow_rows [int];
    logic [4:0] errors_model = '0;
    logic [63:0] alt_posts [int];
    bit mbist_done_model = 0;
    bit mbist_unknown = 0;

    // Start of the latest sweep, as a range of cycles, and the end of the last rst_n
    longint sweep_first = -100000;
    longint sweep_last = -100000;
    longint status_unsure_until = 0;

    // Geometry of the latest sweep: axis, major_dec, minor_dec
    logic [2:0] sweep_geometry = '0;

    // Last cycle in which each strip's post was accepted, and the last DEM_HI that the bench did not track
    longint post_cycle [0:3] = '{-100000, -100000, -100000, -100000};
    longint stray_post_cycle = -100000;
    bit posts_tracked = 0;

    // Scoreboard
    typedef struct {
        logic [111:0] data;
        logic [111:0] alt;
        bit sol;
        bit eol;
        logic [31:0] tag;
        longint cycle;
        bit optional;
        int line;
        int beat;
    } expected_t;

    expected_t expected_queue [$];
    longint cycle = 0;
    int latency_seen = -1;
    int latency_max = 0;
    longint beats_checked = 0;
    int mismatches_shown = 0;
    logic [31:0] out_line_tag;
    bit out_tag_known = 0;
    longint out_sol_first = -1;
    longint out_sol_last = -1;
    int out_lines = 0;
    bit out_quiet = 0;

    // Mix an integer into a hash
    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] x;

        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb_352d;
        x = x ^ (x >> 15);
        x = x * 32'h846c_a68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // Hash a tuple of small integers
    function automatic logic [31:0] hash4(input int a, input int b, input int c, input int d);
        return mix(mix(mix(mix(32'(a) ^ 32'h9e37_79b9) ^ 32'(b)) ^ 32'(c)) ^ 32'(d));
    endfunction

    // Triangle wave of a period
    function automatic int triangle(input int x, input int period, input int amplitude);
        int phase;

        phase = x % period;
        if (phase < 0)
            phase += period;
        if (phase < period / 2)
            return amplitude * phase / (period / 2);
        return amplitude * (period - phase) / (period / 2);
    endfunction

    // Cycles of a strip's own sweep, and the bound over all strips
    function automatic int sweep_own();
        return 2048 / lanes;
    endfunction

    function automatic int sweep_bound();
        return 2048 / lanes + 3 * (64 + HANDOFF_DEPTH) + lanes;
    endfunction

    // Note a sweep start within a range of cycles
    function automatic void model_sweep_start(input longint first, input longint last);
        sweep_first = first;
        sweep_last = last;
    endfunction

    // Cycles from sun_start to a strip's last lane update in the latest sweep: the strip's skew,
    // the 8 pipeline cycles of the sweep hold and the last lane's steps
    function automatic int sweep_done_after(input int strip);
        int order;

        if (sweep_geometry[0]) begin
            order = sweep_geometry[1] ? 3 - strip : strip;
            return order * (64 + HANDOFF_DEPTH) + 8 + 2048 / lanes + lanes - 2;
        end
        order = sweep_geometry[2] ? 3 - strip : strip;
        return order * HANDOFF_DEPTH + 8 + 2048 / lanes - 1;
    endfunction

    // What STATUS[2] must show over a read: 1 busy, 0 idle, -1 either
    function automatic int sweep_expect(input longint from, input longint to);
        if (from <= status_unsure_until)
            return -1;
        if (from >= sweep_last + SWEEP_LATENCY && to <= sweep_first + sweep_own())
            return 1;
        if (from > sweep_last + SWEEP_LATENCY + sweep_bound())
            return 0;
        return -1;
    endfunction

    // Check the sweep and MBIST bits of a STATUS read
    function automatic void status_check(input logic [31:0] status, input longint from, input longint to);
        int busy;

        busy = sweep_expect(from, to);
        if (busy >= 0 && status[2] !== busy[0])
            fail($sformatf("STATUS 0x%08x read in cycles %0d to %0d: sweep busy %b, expected %0d (sweep from cycle %0d, bound %0d)",
                           status, from, to, status[2], busy, sweep_last, sweep_bound()));
        if (status[3] && status[4] !== 1'b0)
            fail($sformatf("STATUS 0x%08x: mbist done while a test runs", status));
        else if (!status[3] && !mbist_model && !mbist_unknown && from > status_unsure_until && status[4] !== mbist_done_model)
            fail($sformatf("STATUS 0x%08x: mbist done %b, expected %b", status, status[4], mbist_done_model));
    endfunction

    // Build a DEM post of steep terrain
    function automatic logic [63:0] dem_post(input int variant, input int row, input int column);
        logic [31:0] noise;
        int height;
        int nx;
        int ny;
        int nz;
        int c;

        noise = hash4(variant, row, column, 1);
        height = 1500 + triangle(column + 7 * variant, 37, 1800) + triangle(row * 3 + column / 5, 23, 1400) + int'(noise[8:0]);

        // Tall stale row: it must never shadow while it sits in the excluded slot
        if (row % 32 == 0 && column < 128)
            height = 60000 - int'(noise[11:0]);
        nx = int'(noise[20:12]) - 256;
        ny = int'(noise[29:21]) - 256;
        nz = 600 + int'(hash4(variant, row, column, 2) & 32'h1ff);
        c = 60 + int'(hash4(variant, row, column, 3) & 32'h3ff);
        if (hash4(variant, row, column, 4) % 16 == 0)
            nz = -nz;
        return {12'(c), 12'(nz), 12'(ny), 12'(nx), 16'(height)};
    endfunction

    // Build a sun word; the sweep fields come from the caller
    function automatic logic [63:0] sun_word(input int variant, input int line, input bit axis, input bit major_dec,
                                             input bit minor_dec, input int slope, input int frac0, input int drop);
        logic [31:0] noise;
        int sx;
        int sy;
        int sz;

        noise = hash4(variant, line, 77, 5);
        sx = int'(noise[9:0]) - 512;
        sy = int'(noise[19:10]) - 512;
        sz = 250 + int'(noise[28:20]) + int'(noise[29]) * 200;
        if (noise[31:30] == 0)
            sz = -int'(noise[7:0]);
        return {11'(drop), 7'(frac0), 7'(slope), minor_dec, major_dec, axis, 12'(sz), 12'(sy), 12'(sx)};
    endfunction

    // Build a sun word with random sweep fields
    function automatic logic [63:0] sun_word_random(input int variant, input int line);
        logic [31:0] noise;

        noise = hash4(variant, line, 91, 6);
        return sun_word(variant, line, noise[0], noise[1], noise[2], int'(noise[9:3]), int'(noise[16:10]), 40 + int'(noise[25:17]));
    endfunction

    // Build one lane of a pixel: thermal, SWIR, NIR, green
    function automatic logic [47:0] pixel_lane(input int variant, input int line, input int beat, input int lane);
        logic [31:0] noise;
        logic [31:0] more;
        int green;
        int nir;
        int swir;
        int thermal;

        noise = hash4(variant, line, beat, lane + 16);
        more = mix(noise);
        case (noise[2:0])
            0, 1, 2: begin
                green = 2000 + int'(more[10:0]);
                nir = 1200 + int'(more[21:11]);
                swir = 60 + int'(more[29:22]) * 2;
            end
            3: begin
                green = 1900 + int'(more[10:0]);
                nir = 1500 + int'(more[21:11]);
                swir = 1200 + int'(more[29:22]) * 4;
            end
            4: begin
                green = 400 + int'(more[9:0]);
                nir = 100 + int'(more[17:10]);
                swir = 50 + int'(more[24:18]);
            end
            default: begin
                green = int'(more[11:0]);
                nir = int'(noise[23:12]);
                swir = int'(more[23:12]);
            end
        endcase
        thermal = 2200 + int'(noise[31:22]);
        if (noise[3])
            thermal = int'(mix(more)) & 32'hfff;
        return {12'(thermal), 12'(swir), 12'(nir), 12'(green)};
    endfunction

    // Build the four lanes of a beat
    function automatic logic [191:0] pixel_beat(input int variant, input int line, input int beat);
        logic [191:0] data;

        for (int lane = 0; lane < 4; lane++)
            data[48 * lane +: 48] = pixel_lane(variant, line, beat, lane);
        return data;
    endfunction

    // Note an error bit that the design must set
    function automatic void expect_error(input int bit_index);
        errors_model[bit_index] = 1;
    endfunction

    // Clear the host-side model of the clk domain, as rst_n, END or MBIST do
    function automatic void model_clear_scene();
        scene_on = 0;
        ready_model = 0;
        complete_rows = 0;
        base_row = 0;
        sun_loaded[0] = 0;
        sun_loaded[1] = 0;
        active_table = 0;
        line_index = 0;
        line_open = 0;
        shadow_rows.delete();
    endfunction

    // Run the model sweep of one window
    scd_model_pkg::sweep_model sweeper = new;

    function automatic logic [255:0] model_sweep(input int base, input logic [63:0] word);
        for (int position = 0; position < 32; position++)
            for (int column = 0; column < 256; column++)
                sweeper.heights[position][column] = ring_model[(base + position) % 32][column][15:0];
        return sweeper.sweep(word);
    endfunction

    // Start a scene in the model: the priming sweep of pixel row 0
    function automatic void model_scene_start();
        scene_on = 1;
        base_row = 0;
        line_index = 0;
        line_open = 0;
        active_table = 0;
        line_word = sun_model[0][0];
        shadow_rows.delete();
        shadow_rows[0] = model_sweep(0, line_word);
        sweep_geometry = line_word[38:36];
        model_sweep_start(cycle - 24, cycle);
        for (int column = 0; column < 256; column++)
            corrector_alt[column] = corrector_row[column];
    endfunction

    // Take a line start in the model
    function automatic void model_line_start(input logic [31:0] tag);
        int line;
        int table_next;

        line = line_index;
        line_index++;
        if (line > 0)
            line_word = next_word;

        // Swap tables at the last line of a segment
        if (line % 512 == 511) begin
            sun_loaded[active_table] = 0;
            active_table = 1 - active_table;
        end

        // Prefetch the next line's word
        table_next = ((line + 1) / 512) % 2;
        if (sun_loaded[table_next])
            next_word = sun_model[table_next][(line + 1) % 512];
        else begin
            next_word = line_word;
            expect_error(E_SUN_UNDERRUN);
        end

        line_thresh = thresh_model;
        line_tag = tag;

        // Fill the corrector row at the first line of a row
        if (line % 8 == 0)
            for (int column = 0; column < 256; column++) begin
                corrector_row[column] = ring_model[(line / 8 + 15) % 32][column];
                corrector_alt[column] = corrector_row[column];
                if (alt_posts.exists((line / 8 + 15) % 32 * 256 + column))
                    corrector_alt[column] = alt_posts[(line / 8 + 15) % 32 * 256 + column];
            end

        // Start the sweep of the row at its second line
        if (line % 8 == 1) begin
            base_row = line / 8 + 1;
            if (complete_rows < base_row + 31)
                expect_error(E_DEM_UNDERRUN);
            shadow_rows[base_row] = model_sweep(base_row, line_word);
            sweep_geometry = line_word[38:36];
            model_sweep_start(cycle + 1, cycle + 1);
        end
    endfunction

    // Predict the output of one accepted beat
    function automatic void model_beat(input bit sol, input bit eol, input logic [191:0] data, input logic [31:0] tag);
        expected_t item;
        int post;
        int column;
        int row;
        logic [63:0] post_word;
        logic [63:0] post_alt;
        bit shadow;

        // Drop beats that the design must drop
        if (mbist_model) begin
            expect_error(E_MBIST_BEAT);
            return;
        end
        if (!ready_model) begin
            expect_error(E_EARLY);
            return;
        end
        if (!sol && !line_open)
            fail("bench: a beat with no line start was sent");

        // Count beats and check line length
        if (sol) begin
            if (line_open && beat_index != 511)
                expect_error(E_LINE_LENGTH);
            model_line_start(tag);
            beat_index = 0;
            line_open = 1;
        end else
            beat_index++;
        if (beat_index > 511 || (eol && beat_index != 511))
            expect_error(E_LINE_LENGTH);

        row = (line_index - 1) / 8;
        if (!shadow_rows.exists(row))
            fail($sformatf("bench: no shadow row for pixel row %0d", row));
        post = (beat_index > 511 ? 511 : beat_index) / 8;
        item.sol = sol;
        item.eol = eol;
        item.tag = line_tag;
        item.cycle = cycle + 1;
        item.optional = 0;
        item.line = line_index - 1;
        item.beat = beat_index;
        for (int lane = 0; lane < 4; lane++) begin
            column = 64 * lane + post;
            post_word = corrector_row[column];
            post_alt = corrector_alt[column];
            shadow = shadow_rows[row][column];
            item.data[28 * lane +: 28] = scd_model_pkg::lane_out(post_word, line_word[35:0], data[48 * lane +: 48], line_thresh, shadow);
            item.alt[28 * lane +: 28] = scd_model_pkg::lane_out(post_alt, line_word[35:0], data[48 * lane +: 48], line_thresh, shadow);
        end
        expected_queue.push_back(item);
        if (eol)
            line_open = 0;
    endfunction

    // Mark beats in flight as free to vanish, as a pipeline reset may take them
    function automatic void scoreboard_flush();
        foreach (expected_queue[i])
            expected_queue[i].optional = 1;
        out_tag_known = 0;
    endfunction

    // Compare every output beat with the model
    always @(posedge clk) begin
        expected_t item;
        int latency;
        bit matched;

        cycle <= cycle + 1;

        // Check the tag between out_sol beats
        if (out_tag_known && rst_n && !(out_valid === 1'b1 && out_sol === 1'b1) && out_tag !== out_line_tag)
            fail($sformatf("out_tag changed to 0x%08x within the line of tag 0x%08x", out_tag, out_line_tag));

        if (clk_edges > 0 && out_valid === 1'b1) begin
            if (out_quiet)
                fail("out_valid while the pixel pipeline must be quiet");
            matched = 0;
            while (expected_queue.size() > 0 && !matched) begin
                item = expected_queue.pop_front();
                latency = int'(cycle - item.cycle);
                if ({out_data, out_sol, out_eol} === {item.data, item.sol, item.eol}
                    || {out_data, out_sol, out_eol} === {item.alt, item.sol, item.eol})
                    matched = 1;
                else if (!item.optional) begin
                    fail($sformatf("line %0d beat %0d: out %h sol %b eol %b, expected %h sol %b eol %b%s",
                                   item.line, item.beat, out_data, out_sol, out_eol, item.data, item.sol, item.eol,
                                   item.alt === item.data ? "" : $sformatf(" or %h", item.alt)));
                    for (int lane = 0; lane < 4; lane++)
                        if (out_data[28 * lane +: 28] !== item.data[28 * lane +: 28] && mismatches_shown < 40)
                            $display("    lane %0d: class %h green %0d nir %0d, expected class %h green %0d nir %0d", lane,
                                     out_data[28 * lane + 24 +: 4], out_data[28 * lane + 12 +: 12], out_data[28 * lane +: 12],
                                     item.data[28 * lane + 24 +: 4], item.data[28 * lane + 12 +: 12], item.data[28 * lane +: 12]);
                    matched = 1;
                end
            end
            if (!matched)
                fail("out_valid with no beat expected");
            else if (!item.optional) begin
                beats_checked++;
                if (latency_seen < 0)
                    latency_seen = latency;
                else if (latency != latency_seen)
                    fail($sformatf("beat latency %0d, earlier beats took %0d", latency, latency_seen));
                if (latency > latency_max)
                    latency_max = latency;
                if (latency > MAX_LATENCY)
                    fail($sformatf("beat latency %0d over %0d", latency, MAX_LATENCY));
                if (out_sol) begin
                    if (out_tag !== item.tag)
                        fail($sformatf("line %0d: out_tag 0x%08x with out_sol, expected 0x%08x", item.line, out_tag, item.tag));
                    out_line_tag = item.tag;
                    out_tag_known = 1;
                    if (out_sol_first < 0)
                        out_sol_first = cycle;
                    out_sol_last = cycle;
                    out_lines++;
                end
            end
        end
    end

    // Wait for every expected beat to leave
    task automatic drain_outputs();
        int waited;

        waited = 0;
        while (expected_queue.size() > 0 && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        repeat (4)
            @(posedge clk);
        while (expected_queue.size() > 0 && expected_queue[0].optional)
            void'(expected_queue.pop_front());
        if (expected_queue.size() > 0)
            fail($sformatf("%0d expected beats never left, first of line %0d beat %0d", expected_queue.size(),
                           expected_queue[0].line, expected_queue[0].beat));
        expected_queue.delete();
    endtask
