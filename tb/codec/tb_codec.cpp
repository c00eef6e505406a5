#include "Vcodec_tb.h"
#include "verilated.h"

#include "codec.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

int width = TB_WIDTH;
int line_count = 2000;
unsigned seed = 1;
std::vector<std::string> frames;

int passed = 0;
int failed = 0;
int reported = 0;

void fail(const char* unit, long cycle, const char* what, int line, int index, long got, long want)
{
    failed++;
    if (reported++ < 400)
        std::printf("FAIL %s cycle %ld line %d: %s at %d, got 0x%lx, expected 0x%lx\n",
                    unit, cycle, line, what, index, got, want);
}

enum Pattern { FLAT, HRAMP, VRAMP, NOISE, SATURATED, CHECKER, SOFT_NOISE, BURST, EDGES, PATTERNS, FRAME };

const char* pattern_name[FRAME + 1] = {"flat", "hramp", "vramp", "noise", "saturated",
                                       "checker", "soft_noise", "burst", "edges", "", "frame"};

struct Job {
    int line;
    int pattern;
    std::vector<cdb::Rgb> pixels;
    std::vector<uint16_t> words;
    bool bad;
    bool garbage;
};

std::mt19937 rng;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }
uint8_t byte_of(int v) { return uint8_t(v < 0 ? 0 : (v > 255 ? 255 : v)); }

void make_line(int pattern, int y, int seed_a, std::vector<cdb::Rgb>& out)
{
    std::mt19937 local(seed_a * 7919 + y);
    auto r = [&](int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(local); };
    std::mt19937 base(seed_a);
    int c0 = int(base() % 256), c1 = int(base() % 256), c2 = int(base() % 256);
    int burst_at = int(base() % unsigned(width));
    for (int x = 0; x < width; x++) {
        cdb::Rgb p{0, 0, 0};
        switch (pattern) {
        case FLAT: p = {uint8_t(c0), uint8_t(c1), uint8_t(c2)}; break;
        case HRAMP: p = {uint8_t((x * 255) / width), uint8_t(255 - (x * 255) / width), uint8_t(c2)}; break;
        case VRAMP: p = {uint8_t(y * 5 + c0), uint8_t(y * 3 + c1), uint8_t(y * 7 + c2)}; break;
        case NOISE: p = {uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))}; break;
        case SATURATED: {
            static const uint8_t table[8][3] = {{255, 0, 0}, {0, 255, 0}, {0, 0, 255}, {255, 255, 0},
                                                {0, 255, 255}, {255, 0, 255}, {255, 255, 255}, {0, 0, 0}};
            int k = ((x / (1 + c0 % 5)) + y) & 7;
            p = {table[k][0], table[k][1], table[k][2]};
            break;
        }
        case CHECKER: {
            bool on = ((x + y) & 1) != 0;
            p = on ? cdb::Rgb{255, 0, 255} : cdb::Rgb{0, 255, 0};
            break;
        }
        case SOFT_NOISE:
            p = {byte_of(c0 + x / 2 + r(-6, 6)), byte_of(c1 + y + r(-6, 6)), byte_of(c2 + r(-3, 3))};
            break;
        case BURST:
            if (x >= burst_at && x < burst_at + width / 3)
                p = {uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))};
            else
                p = {uint8_t(c0), uint8_t(c1), uint8_t(c2)};
            break;
        default: {
            bool on = ((x / 3) & 1) != 0;
            p = on ? cdb::Rgb{255, 255, 255} : cdb::Rgb{0, 0, 0};
            if (y & 1)
                p = on ? cdb::Rgb{0, 0, 0} : cdb::Rgb{255, 255, 255};
            break;
        }
        }
        out[size_t(x)] = p;
    }
}

// a binary ppm, cut into slices of the test width
bool read_frame(const std::string& path, int& frame_width, int& frame_height, std::vector<cdb::Rgb>& pixels)
{
    FILE* f = std::fopen(path.c_str(), "rb");
    if (!f)
        return false;
    int maxval = 0;
    bool ok = std::fscanf(f, "P6 %d %d %d", &frame_width, &frame_height, &maxval) == 3 && maxval == 255 &&
              std::fgetc(f) != EOF && frame_width % width == 0;
    if (ok) {
        pixels.resize(size_t(frame_width) * size_t(frame_height));
        for (auto& p : pixels) {
            int r = std::fgetc(f), g = std::fgetc(f), b = std::fgetc(f);
            if (b == EOF) {
                ok = false;
                break;
            }
            p = cdb::Rgb{uint8_t(r), uint8_t(g), uint8_t(b)};
        }
    }
    std::fclose(f);
    return ok;
}

std::vector<Job> make_jobs()
{
    std::vector<Job> jobs;
    cdb::SliceState source;
    source.reset(width);
    int line = 0;

    for (const std::string& path : frames) {
        int frame_width = 0, frame_height = 0;
        std::vector<cdb::Rgb> pixels;
        if (!read_frame(path, frame_width, frame_height, pixels)) {
            std::printf("FAIL cannot read frame %s as slices of %d\n", path.c_str(), width);
            std::exit(1);
        }
        for (int slice = 0; slice < frame_width / width; slice++) {
            source.reset(width);
            for (int y = 0; y < frame_height; y++) {
                Job job;
                job.line = y;
                job.pattern = FRAME;
                job.pixels.assign(pixels.begin() + long(y) * frame_width + long(slice) * width,
                                  pixels.begin() + long(y) * frame_width + long(slice + 1) * width);
                job.words.resize(size_t(cdb::line_words(width)));
                cdb::encode_line(width, y, job.pixels.data(), source, job.words.data(), nullptr);
                job.bad = chance(0.01);
                job.garbage = false;
                jobs.push_back(job);
            }
        }
        line = frame_height % 720;
    }

    const size_t total = jobs.size() + size_t(line_count);
    while (jobs.size() < total) {
        int pattern = uniform(0, PATTERNS - 1);
        int height = uniform(4, 40);
        int seed_a = uniform(1, 1 << 20);
        for (int y = 0; y < height && jobs.size() < total; y++) {
            Job job;
            job.line = line;
            job.pattern = pattern;
            job.pixels.resize(size_t(width));
            make_line(pattern, y, seed_a, job.pixels);
            job.words.resize(size_t(cdb::line_words(width)));
            cdb::encode_line(width, line, job.pixels.data(), source, job.words.data(), nullptr);
            job.bad = chance(0.04);
            job.garbage = !job.bad && chance(0.03);
            if (job.garbage)
                for (auto& w : job.words)
                    w = uint16_t(rng());
            jobs.push_back(job);
            line = (line + 1) % 720;
        }
    }
    return jobs;
}

// one unit's stream of lines, with stalls and planned resets
struct Stream {
    const char* name;
    std::vector<Job>* jobs;
    size_t next = 0;
    bool running = false;
    bool want_start = false;
    int gap = 0;
    long start_cycle = 0;
    int in_index = 0;
    int out_index = 0;
    long reset_at = -1;
    int reset_left = 0;
    bool after_reset = false;
    bool throughput = false;
    double p_in = 1.0;
    double p_out = 1.0;
    long last_take = -10;
    cdb::SliceState state;
    std::vector<uint16_t> expect_words;
    std::vector<cdb::Rgb> expect_pixels;
    int lines_done = 0;
    int lines_reset = 0;

    void plan()
    {
        gap = chance(0.5) ? 0 : uniform(1, 20);
        want_start = false;
        throughput = chance(0.2);
        p_in = throughput || chance(0.3) ? 1.0 : std::uniform_real_distribution<double>(0.2, 1.0)(rng);
        p_out = throughput || chance(0.3) ? 1.0 : std::uniform_real_distribution<double>(0.2, 1.0)(rng);
        reset_at = chance(0.06) ? uniform(0, 4 * width + 40) : -1;
    }
};

long latency_first = -1;
long enc_full_min = 1L << 30, enc_full_max = 0;
long dec_full_min = 1L << 30, dec_full_max = 0;
long throughput_lines = 0;
long reserve_groups = 0;
int qp_low = 99, qp_high = -1;

}

int main(int argc, char** argv)
{
    for (int k = 1; k + 1 < argc; k += 2) {
        if (!std::strcmp(argv[k], "--lines"))
            line_count = std::atoi(argv[k + 1]);
        else if (!std::strcmp(argv[k], "--seed"))
            seed = unsigned(std::atoi(argv[k + 1]));
        else if (!std::strcmp(argv[k], "--frame"))
            frames.push_back(argv[k + 1]);
    }
    rng.seed(seed);

    Verilated::commandArgs(argc, argv);
    Vcodec_tb* top = new Vcodec_tb;

    std::vector<Job> jobs = make_jobs();
    const int words = cdb::line_words(width);

    Stream enc{"enc", &jobs};
    Stream dec{"dec", &jobs};
    enc.state.reset(width);
    dec.state.reset(width);
    enc.plan();
    dec.plan();

    top->clk = 0;
    top->enc_rst = 1;
    top->dec_rst = 1;
    for (int k = 0; k < 4; k++) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }

    long cycle = 0;
    const long limit = long(jobs.size()) * (30L * width + 400) + 10000;
    int enc_prev_rst = 1, dec_prev_rst = 1;

    while ((enc.next < jobs.size() || enc.running || enc.reset_left) ||
           (dec.next < jobs.size() || dec.running || dec.reset_left)) {
        if (cycle > limit) {
            std::printf("FAIL time-out at cycle %ld\n", cycle);
            failed++;
            break;
        }

        // inputs of this clock
        for (Stream* s : {&enc, &dec}) {
            if (s->running && s->reset_at >= 0 && cycle - s->start_cycle == s->reset_at) {
                s->reset_left = uniform(1, 3);
                s->reset_at = -1;
            }
            if (!s->running && !s->reset_left && s->next < jobs.size()) {
                if (s->after_reset || s->gap == 0)
                    s->want_start = true;
                else
                    s->gap--;
            }
        }

        top->enc_rst = enc.reset_left ? 1 : 0;
        top->enc_line_start = enc.want_start && !enc.reset_left;
        top->enc_line_num = enc.next < jobs.size() ? jobs[enc.next].line : 0;
        bool enc_offer = (enc.running || enc.reset_left) && enc.in_index < width && chance(enc.p_in);
        top->enc_pix_valid = enc_offer;
        if (enc.running && enc.in_index < width) {
            const cdb::Rgb& p = jobs[enc.next - 1].pixels[size_t(enc.in_index)];
            top->enc_pix_rgb = (uint32_t(p.r) << 16) | (uint32_t(p.g) << 8) | p.b;
        }
        top->enc_word_ready = chance(enc.p_out);

        top->dec_rst = dec.reset_left ? 1 : 0;
        top->dec_line_start = dec.want_start && !dec.reset_left;
        top->dec_line_num = dec.next < jobs.size() ? jobs[dec.next].line : 0;
        top->dec_line_bad = dec.next < jobs.size() ? jobs[dec.next].bad : 0;
        bool dec_offer = false;
        if (dec.running || dec.reset_left) {
            const Job& job = jobs[dec.next - 1];
            dec_offer = !job.bad && dec.in_index < words && chance(dec.p_in);
            if (dec.in_index < words)
                top->dec_word_data = job.words[size_t(dec.in_index)];
        }
        top->dec_word_valid = dec_offer;

        top->clk = 0;
        top->eval();

        // checks before the edge
        if (top->enc_rst && (top->enc_pix_ready || top->enc_word_valid || top->enc_line_idle || top->enc_line_done))
            fail("enc", cycle, "handshake during reset", -1, 0, 1, 0);
        if (top->dec_rst && (top->dec_word_ready || top->dec_pix_valid || top->dec_line_idle || top->dec_line_done))
            fail("dec", cycle, "handshake during reset", -1, 0, 1, 0);
        if (!top->enc_rst && enc_prev_rst && enc.after_reset && !top->enc_line_idle)
            fail("enc", cycle, "not idle after reset", -1, 0, 0, 1);
        if (!top->dec_rst && dec_prev_rst && dec.after_reset && !top->dec_line_idle)
            fail("dec", cycle, "not idle after reset", -1, 0, 0, 1);

        // encoder
        if (top->enc_line_start && top->enc_line_idle) {
            Job& job = jobs[enc.next++];
            enc.running = true;
            enc.want_start = false;
            enc.after_reset = false;
            enc.start_cycle = cycle;
            enc.in_index = 0;
            enc.out_index = 0;
            enc.expect_words.assign(size_t(words), 0);
            cdb::LineStats stats;
            cdb::encode_line(width, job.line, job.pixels.data(), enc.state, enc.expect_words.data(), &stats);
            reserve_groups += stats.groups_reserve;
            qp_low = std::min(qp_low, stats.qp_min);
            qp_high = std::max(qp_high, stats.qp_max);
        } else if (enc.running && !top->enc_rst) {
            const Job& job = jobs[enc.next - 1];
            if (top->enc_pix_valid && top->enc_pix_ready) {
                if (cycle - enc.last_take < 2)
                    fail("enc", cycle, "pixels closer than two clocks", job.line, enc.in_index, 1, 2);
                enc.last_take = cycle;
                enc.in_index++;
            }
            if (top->enc_word_valid && top->enc_word_ready) {
                if (enc.out_index >= words)
                    fail("enc", cycle, "word beyond the budget", job.line, enc.out_index, top->enc_word_data, 0);
                else if (top->enc_word_data != enc.expect_words[size_t(enc.out_index)])
                    fail("enc", cycle, std::string(std::string("word, ") + pattern_name[job.pattern]).c_str(),
                         job.line, enc.out_index, top->enc_word_data, enc.expect_words[size_t(enc.out_index)]);
                enc.out_index++;
            }
            if (top->enc_line_done) {
                if (enc.out_index == words && enc.in_index == width)
                    passed++;
                else
                    fail("enc", cycle, "line done early", job.line, enc.out_index, enc.in_index, width);
                if (enc.throughput) {
                    enc_full_min = std::min(enc_full_min, cycle - enc.start_cycle);
                    enc_full_max = std::max(enc_full_max, cycle - enc.start_cycle);
                }
                enc.running = false;
                enc.lines_done++;
                enc.plan();
            }
            if (enc.running && cycle - enc.start_cycle > 30L * width + 400) {
                fail("enc", cycle, "line hangs", job.line, enc.out_index, enc.in_index, width);
                enc.running = false;
                enc.plan();
            }
        }

        // decoder
        if (top->dec_line_start && top->dec_line_idle) {
            Job& job = jobs[dec.next++];
            dec.running = true;
            dec.want_start = false;
            dec.after_reset = false;
            dec.start_cycle = cycle;
            dec.in_index = 0;
            dec.out_index = 0;
            dec.expect_pixels.assign(size_t(width), cdb::Rgb{0, 0, 0});
            if (job.bad)
                cdb::conceal_line(width, job.line, dec.state, dec.expect_pixels.data());
            else
                cdb::decode_line(width, job.line, job.words.data(), dec.state, dec.expect_pixels.data());
        } else if (dec.running && !top->dec_rst) {
            const Job& job = jobs[dec.next - 1];
            if (top->dec_word_valid && top->dec_word_ready)
                dec.in_index++;
            if (top->dec_pix_valid) {
                if (dec.out_index >= width) {
                    fail("dec", cycle, "pixel beyond the line", job.line, dec.out_index, 0, 0);
                } else {
                    const cdb::Rgb& p = dec.expect_pixels[size_t(dec.out_index)];
                    long want = (long(p.r) << 16) | (long(p.g) << 8) | p.b;
                    if (long(top->dec_pix_rgb) != want)
                        fail("dec", cycle, std::string(std::string("pixel, ") + pattern_name[job.pattern] +
                                                       (job.bad ? " bad" : "") + (job.garbage ? " garbage" : ""))
                                               .c_str(),
                             job.line, dec.out_index, top->dec_pix_rgb, want);
                    if (top->dec_pix_x != dec.out_index)
                        fail("dec", cycle, "pixel position", job.line, dec.out_index, top->dec_pix_x, dec.out_index);
                    if (dec.throughput) {
                        long latency = cycle - dec.start_cycle - 2L * dec.out_index;
                        if (latency_first < 0)
                            latency_first = latency;
                        else if (latency != latency_first)
                            fail("dec", cycle, "pixel late at full word rate", job.line, dec.out_index, latency,
                                 latency_first);
                    }
                }
                dec.out_index++;
            }
            if (top->dec_line_done) {
                bool words_ok = job.bad ? dec.in_index == 0 : dec.in_index == words;
                if (dec.out_index == width && words_ok)
                    passed++;
                else
                    fail("dec", cycle, "line done early", job.line, dec.out_index, dec.in_index, words);
                if (dec.throughput) {
                    throughput_lines++;
                    if (latency_first >= 0 && cycle - dec.start_cycle != latency_first + 2L * width - 1)
                        fail("dec", cycle, "line longer than 2 x WIDTH plus the latency", job.line, 0,
                             cycle - dec.start_cycle, latency_first + 2L * width - 1);
                    dec_full_min = std::min(dec_full_min, cycle - dec.start_cycle);
                    dec_full_max = std::max(dec_full_max, cycle - dec.start_cycle);
                }
                dec.running = false;
                dec.lines_done++;
                dec.plan();
            }
            if (dec.running && cycle - dec.start_cycle > 30L * width + 400) {
                fail("dec", cycle, "line hangs", job.line, dec.out_index, dec.in_index, words);
                dec.running = false;
                dec.plan();
            }
        }

        enc_prev_rst = top->enc_rst;
        dec_prev_rst = top->dec_rst;

        top->clk = 1;
        top->eval();
        cycle++;

        // a reset abandons the line, and the next one starts in the first clock after it
        for (Stream* s : {&enc, &dec}) {
            if (s->reset_left) {
                s->reset_left--;
                if (!s->reset_left) {
                    s->running = false;
                    s->lines_reset++;
                    s->state.reset(width);
                    s->plan();
                    s->after_reset = s->next < jobs.size();
                    s->want_start = s->after_reset;
                    s->reset_at = -1;
                }
            }
        }
    }

    if (reserve_groups == 0) {
        std::printf("FAIL no reserve group was coded\n");
        failed++;
    }
    if (throughput_lines == 0) {
        std::printf("FAIL no line ran at the full word rate\n");
        failed++;
    }

    std::printf("width %d: %d encoder lines, %d decoder lines, %d and %d reset mid-line\n", width,
                enc.lines_done, dec.lines_done, enc.lines_reset, dec.lines_reset);
    std::printf("width %d: qp %d to %d, %ld reserve groups, %ld decoder lines at full word rate, latency %ld\n",
                width, qp_low, qp_high, reserve_groups, throughput_lines, latency_first);
    std::printf("width %d: at full rate an encoder line takes %ld to %ld clocks, a decoder line %ld to %ld\n",
                width, enc_full_min, enc_full_max, dec_full_min, dec_full_max);
    std::printf("%d passed, %d failed\n", passed, failed);

    top->final();
    delete top;
    return failed == 0 && passed > 0 ? 0 : 1;
}
