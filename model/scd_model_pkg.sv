// Discriminator reference model
package scd_model_pkg;

    localparam int COLUMNS = 256;
    localparam int SLOTS = 32;
    localparam int CAPTURED = 15;
    localparam int EXCLUDED = 31;

    // Clamp to a range
    function automatic longint clamp(input longint value, input longint low, input longint high);
        /* verilator no_inline_task */
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    // Sign-extend a 12-bit field
    function automatic longint signed12(input logic [11:0] value);
        /* verilator no_inline_task */
        return longint'($signed(value));
    endfunction

    // Correct green, NIR and SWIR for one pixel: {swir, nir, green}
    function automatic logic [35:0] correct(input logic [63:0] post, input logic [35:0] sun_vec, input logic [47:0] pixel);
        /* verilator no_inline_task */
        longint nx;
        longint ny;
        longint nz;
        longint c;
        longint sx;
        longint sy;
        longint sz;
        longint dot;
        longint cosi;
        longint den;
        longint r;
        longint num;
        longint f;
        longint gc;
        longint nc;
        longint sc;

        nx = signed12(post[27:16]);
        ny = signed12(post[39:28]);
        nz = signed12(post[51:40]);
        c = longint'(post[63:52]);
        sx = signed12(sun_vec[11:0]);
        sy = signed12(sun_vec[23:12]);
        sz = signed12(sun_vec[35:24]);

        // Form the incidence cosine and the factor
        dot = nx * sx + ny * sy + nz * sz;
        cosi = dot >>> 10;
        den = clamp(cosi + c, 128, 4095);
        r = (longint'(1) << 20) / den;
        num = clamp(sz + c, 0, 4095);
        f = clamp((num * r) >> 10, 0, 4095);

        // Scale the three bands
        gc = clamp((longint'(pixel[11:0]) * f) >> 10, 0, 4095);
        nc = clamp((longint'(pixel[23:12]) * f) >> 10, 0, 4095);
        sc = clamp((longint'(pixel[35:24]) * f) >> 10, 0, 4095);
        return {sc[11:0], nc[11:0], gc[11:0]};
    endfunction

    // Give the 3-bit class code
    function automatic logic [2:0] class_code(input logic [11:0] gc, input logic [11:0] nc, input logic [11:0] sc,
                                              input logic [11:0] thermal, input logic [47:0] thresh);
                                                  /* verilator no_inline_task */
        longint sum;
        longint diff;
        bit ndsi_t;
        bit nir_t;
        bit cold_t;
        bit bright_t;

        sum = longint'(gc) + longint'(sc);
        diff = longint'(gc) - longint'(sc);
        ndsi_t = (sum != 0) && (diff * 1024 > signed12(thresh[11:0]) * sum);
        nir_t = nc > thresh[23:12];
        cold_t = thermal < thresh[35:24];
        bright_t = gc > thresh[47:36];
        if (ndsi_t && nir_t && cold_t)
            return 3'd1;
        if (bright_t && cold_t)
            return 3'd2;
        if (ndsi_t && !nir_t)
            return 3'd3;
        if (bright_t && !cold_t)
            return 3'd4;
        return 3'd0;
    endfunction

    // Give one output lane: {class, corrected green, corrected NIR}
    function automatic logic [27:0] lane_out(input logic [63:0] post, input logic [35:0] sun_vec, input logic [47:0] pixel,
                                             input logic [47:0] thresh, input bit shadow);
        /* verilator no_inline_task */
        logic [35:0] bands;
        logic [2:0] code;

        bands = correct(post, sun_vec, pixel);
        code = class_code(bands[11:0], bands[23:12], bands[35:24], pixel[47:36], thresh);
        return {shadow, code, bands[11:0], bands[23:12]};
    endfunction

    // Step one running maximum: returns the shadow flag and updates the maximum
    function automatic bit step(inout int unsigned maximum, input int unsigned height, input int unsigned drop);
        /* verilator no_inline_task */
        int unsigned lowered;
        bit shadow;

        lowered = (maximum > drop) ? maximum - drop : 0;
        shadow = height < lowered;
        maximum = shadow ? lowered : height;
        return shadow;
    endfunction

    // Window of one sweep: heights by window position and global column
    class sweep_model;
        logic [15:0] heights [0:SLOTS-1][0:COLUMNS-1];

        // Sweep the whole swath and give the shadow bits of the captured row
        function logic [COLUMNS-1:0] sweep(input logic [63:0] sun_word);
            logic [COLUMNS-1:0] shadows;
            bit axis;
            bit major_dec;
            bit minor_dec;
            int slope;
            int frac0;
            int unsigned drop;
            int unsigned maximum;
            int column;
            int position;
            int minor;
            bit entered;
            bit shadow;

            axis = sun_word[36];
            major_dec = sun_word[37];
            minor_dec = sun_word[38];
            slope = int'(sun_word[45:39]);
            frac0 = int'(sun_word[52:46]);
            drop = int'(sun_word[63:53]);
            shadows = '0;

            // Follow along-track rays over 32 rows, across strip edges
            if (!axis) begin
                for (int start = -64; start < COLUMNS + 64; start++) begin
                    maximum = 0;
                    entered = 0;
                    for (int s = 0; s < SLOTS; s++) begin
                        position = major_dec ? 31 - s : (31 + s) % 32;
                        minor = (frac0 + s * slope) / 128;
                        column = minor_dec ? start - minor : start + minor;
                        if (column < 0 || column >= COLUMNS) begin
                            if (entered)
                                break;
                            continue;
                        end
                        if (!entered) begin
                            entered = 1;
                            maximum = 0;
                        end
                        if (position == EXCLUDED) begin
                            maximum = 0;
                            continue;
                        end
                        shadow = step(maximum, heights[position][column], drop);
                        if (position == CAPTURED)
                            shadows[column] = shadow;
                    end
                end
            end

            // Follow across-track rays over the whole swath
            else begin
                for (int ray = 0; ray < SLOTS; ray++) begin
                    maximum = 0;
                    for (int s = 0; s < COLUMNS; s++) begin
                        column = major_dec ? COLUMNS - 1 - s : s;
                        minor = (frac0 + s * slope) / 128;
                        position = minor_dec ? (ray - minor) % 32 : (ray + minor) % 32;
                        if (position < 0)
                            position += 32;
                        if (position == EXCLUDED) begin
                            maximum = 0;
                            continue;
                        end
                        shadow = step(maximum, heights[position][column], drop);
                        if (position == CAPTURED)
                            shadows[column] = shadow;
                    end
                end
            end
            return shadows;
        endfunction

    endclass

endpackage
