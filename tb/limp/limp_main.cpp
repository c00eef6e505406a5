#include "Vlimp_bench.h"
#include "verilated.h"

#include "limp.h"
#include "spi_master.h"

#include <chrono>
#include <cstdlib>

using tb::Time;
using tb::NS;
using tb::US;
using tb::MS;

namespace {

constexpr uint32_t LH_COMMAND = 0x000020;
constexpr uint32_t LH_CRC     = 0x000024;
constexpr uint32_t LH_STATUS  = 0x000028;
constexpr uint32_t LH_DATA    = 0x200000;
constexpr uint32_t BANK_WORDS = 1u << 21;
constexpr int READ_LATENCY    = 5;

// half periods in ps: control 25 MHz, sram 130.71 MHz, codec 93.37 MHz
constexpr Time CTRL_HALF  = 20000;
constexpr Time SRAM_HALF  = 3825;
constexpr Time CODEC_HALF = 5355;

// one bank at the phy ports: write data two cycles after the command, read
// data in the cycle that the bank's read tag reaches READ_LATENCY
struct Bank {
    struct Command {
        bool select = false, write = false;
        uint32_t addr = 0;
    };
    std::vector<uint16_t> mem;
    std::vector<uint8_t> writes;
    Command pipe[4];
    long write_count = 0, read_count = 0, drive_errors = 0;
    uint16_t rdata = 0;

    explicit Bank(uint32_t seed) : mem(BANK_WORDS), writes(BANK_WORDS, 0) {
        uint32_t x = seed;
        for (auto& w : mem) {
            x = x * 1664525u + 1013904223u;
            w = uint16_t(x >> 16);
        }
    }

    // values seen just before a rising edge
    void edge(bool select, bool write, uint32_t addr, uint16_t wdata, bool drive) {
        for (int k = 3; k > 0; k--)
            pipe[k] = pipe[k - 1];
        pipe[0] = Command{select, write, addr & (BANK_WORDS - 1)};

        const Command& w = pipe[2];
        bool data_phase = w.select && w.write;
        if (data_phase != drive)
            drive_errors++;
        if (data_phase) {
            mem[w.addr] = wdata;
            if (writes[w.addr] < 255)
                writes[w.addr]++;
            write_count++;
        }

        const Command& r = pipe[READ_LATENCY - 2];
        if (r.select && !r.write) {
            rdata = mem[r.addr];
            read_count++;
        }
    }
};

struct Options {
    int panel = cdb::LIMP_HUD;
    std::string bad;        // "", "byte" or "index"
    bool fetch = true;
    size_t chunk = 65536;
};

std::vector<cdb::Rgb> test_picture(const cdb::LimpGeometry& g)
{
    std::vector<cdb::Rgb> picture(size_t(g.width) * g.lines);
    uint32_t x = 0x1234567u + uint32_t(g.panel);
    for (int l = 0; l < g.lines; l++)
        for (int c = 0; c < g.width; c++) {
            x = x * 1103515245u + 12345u;
            cdb::Rgb& p = picture[size_t(l) * g.width + c];
            bool noisy = ((c / 64) + (l / 32)) % 5 == 0;
            uint8_t n = uint8_t(x >> 24);
            p.r = noisy ? n : uint8_t(c * 255 / g.width);
            p.g = noisy ? uint8_t(n * 7) : uint8_t(l * 255 / g.lines);
            p.b = noisy ? uint8_t(n ^ 0x5A) : uint8_t(((c / 40) & 1) ? 200 : 30);
        }
    return picture;
}

}

int main(int argc, char** argv)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a == "cluster")
            options.panel = cdb::LIMP_CLUSTER;
        else if (a == "hud")
            options.panel = cdb::LIMP_HUD;
        else if (a == "--bad" && i + 1 < argc)
            options.bad = argv[++i];
        else if (a == "--no-fetch")
            options.fetch = false;
        else if (a == "--chunk" && i + 1 < argc)
            options.chunk = size_t(std::atol(argv[++i]));
        else if (a[0] != '+') {
            std::fprintf(stderr, "usage: limp_bench cluster|hud [--bad byte|index] [--no-fetch] [--chunk bytes]\n");
            return 2;
        }
    }
    const bool hud = options.panel == cdb::LIMP_HUD;
    const char* name = hud ? "hud" : "cluster";
    auto wall_start = std::chrono::steady_clock::now();

    // reference stream: the first load after a control reset targets index 0
    cdb::LimpGeometry g = cdb::limp_geometry(options.panel, 0);
    const int index = 0;
    std::vector<cdb::Rgb> picture = test_picture(g);
    cdb::LimpStream stream = cdb::limp_stream(options.panel, 0, index, picture);
    if (stream.bytes.size() != g.stream_bytes()) {
        std::printf("limp_bench: FAIL %s, the model gave no stream\n", name);
        return 1;
    }

    // what goes over spi; a bad run changes it ahead of its crc, or sends the other index
    std::vector<uint8_t> sent = stream.bytes;
    uint32_t sent_crc = stream.crc32;
    if (options.bad == "byte") {
        size_t at = sent.size() / 2 + 101;
        sent[at] ^= 0x10;
        sent_crc = cdb::limp_crc32(sent.data(), sent.size());
        std::printf("limp_bench: bad input, stream byte %zu changed before its crc-32\n", at);
    } else if (options.bad == "index") {
        cdb::LimpStream other = cdb::limp_stream(options.panel, 0, 1, picture);
        sent = other.bytes;
        sent_crc = other.crc32;
        std::printf("limp_bench: bad input, the stream of index 1 is sent to target index 0\n");
    } else if (!options.bad.empty()) {
        std::fprintf(stderr, "limp_bench: unknown bad input %s\n", options.bad.c_str());
        return 2;
    }
    std::printf("limp_bench: %s stream %zu bytes, %zu words, crc-32 0x%08X, index %d\n", name, stream.bytes.size(),
                stream.words.size(), stream.crc32, index);

    Verilated::commandArgs(argc, argv);
    Vlimp_bench top;
    Bank bank_a(0xA5A5u), bank_b(0x5A5Au);
    std::vector<uint16_t> initial_a = bank_a.mem, initial_b = bank_b.mem;
    tb::SpiMaster spi(4.0);

    top.rst_ctrl = 1;
    top.rst_sram = 1;
    top.rst_codec = 1;
    top.spi_cs_n = 1;
    top.eval();

    std::vector<std::string> failures;
    auto fail = [&](const std::string& what) {
        if (failures.size() < 20)
            std::printf("limp_bench: error %s\n", what.c_str());
        failures.push_back(what);
    };

    // load script
    enum Step { S_RESET, S_START, S_DATA, S_COMMIT, S_DONE, S_FETCH, S_FINISHED };
    Step step = S_RESET;
    bool waiting = false;
    int polls = 0;
    uint32_t final_status = 0;
    size_t sent_bytes = 0;
    Time load_start = 0, load_end = 0;

    const int valid_bit = hud ? 20 : 16;
    const uint32_t start_command = hud ? 0x11 : 0x01;

    // fetch of every line through the decoders' read path, the first one latches
    int fetch_line = 0, fetch_bad = 0, fetch_done = 0;
    bool fetch_valid = false, fetch_wait_done = false;
    long crc_retry = 0, crc_fail = 0;
    bool latched_seen = false;

    Time status_time = 0;
    auto read_status = [&](std::function<void(uint32_t)> then) {
        waiting = true;
        spi.read32(LH_STATUS, 0, [&, then](uint32_t v, Time at) {
            waiting = false;
            status_time = at;
            then(v);
        });
    };

    auto run_script = [&](Time t) {
        if (waiting || !spi.idle())
            return;
        switch (step) {
        case S_RESET:
            if (t > 20 * US) {
                waiting = true;
                spi.write32(LH_COMMAND, start_command, 0, [&](const std::vector<uint8_t>&, Time) { waiting = false; });
                step = S_START;
            }
            break;
        case S_START:
            read_status([&](uint32_t s) {
                bool loading = s & 1, free = s >> 1 & 1;
                if (!loading || int(s >> 2 & 1) != options.panel) {
                    fail(tb::fmt("start not taken, LH_STATUS 0x%06X", s));
                    step = S_FINISHED;
                    return;
                }
                if (int(s >> 3 & 1) != index)
                    fail(tb::fmt("target index %d, the stream is for index %d", int(s >> 3 & 1), index));
                if (free) {
                    std::printf("limp_bench: start, LH_STATUS 0x%06X after %d polls\n", s, polls);
                    step = S_DATA;
                } else if (++polls > 1000) {
                    fail("free never reported");
                    step = S_FINISHED;
                }
            });
            break;
        case S_DATA:
            if (sent_bytes == 0)
                load_start = t;
            if (sent_bytes < sent.size()) {
                size_t n = std::min(options.chunk, sent.size() - sent_bytes);
                std::vector<uint8_t> data(sent.begin() + long(sent_bytes), sent.begin() + long(sent_bytes + n));
                spi.write(LH_DATA + uint32_t(sent_bytes), data, 0);
                sent_bytes += n;
                // a status read between the chunks must see the load running with no cause
                read_status([&](uint32_t s) {
                    if (sent_bytes % (4 * options.chunk) == 0)
                        std::printf("limp_bench: %zu bytes sent at %.3f ms, LH_STATUS 0x%06X\n", sent_bytes,
                                    status_time / 1e9, s);
                    if ((s & 1) == 0 || (s >> 8 & 0xFF) != 0) {
                        fail(tb::fmt("load stopped after %zu bytes, LH_STATUS 0x%06X", sent_bytes, s));
                        step = S_FINISHED;
                    }
                });
            } else {
                waiting = true;
                spi.write32(LH_CRC, sent_crc, 0);
                spi.write32(LH_COMMAND, 0x02, 0, [&](const std::vector<uint8_t>&, Time) { waiting = false; });
                step = S_COMMIT;
                polls = 0;
            }
            break;
        case S_COMMIT:
            read_status([&](uint32_t s) {
                if (s & 1) {
                    if (++polls > 1000) {
                        fail("commit never finished");
                        step = S_FINISHED;
                    }
                    return;
                }
                load_end = status_time;
                final_status = s;
                std::printf("limp_bench: commit, LH_STATUS 0x%06X\n", s);
                bool valid = s >> valid_bit & 1, valid_index = s >> (valid_bit + 1) & 1;
                if (!valid || int(valid_index) != index || (s >> 8 & 0xFF) != 0 || (s >> 4 & 1))
                    fail(tb::fmt("commit failed, LH_STATUS 0x%06X (valid %d, index %d, causes 0x%02X)", s, valid,
                                 valid_index, s >> 8 & 0xFF));
                step = options.fetch ? S_FETCH : S_FINISHED;
            });
            break;
        case S_FETCH:
            if (fetch_done == g.lines) {
                read_status([&](uint32_t s) {
                    latched_seen = s >> (valid_bit + 3) & 1;
                    std::printf("limp_bench: fetch, LH_STATUS 0x%06X\n", s);
                    step = S_FINISHED;
                });
            }
            break;
        default:
            break;
        }
    };

    // event loop
    Time t = 0;
    Time next_ctrl = CTRL_HALF, next_sram = SRAM_HALF, next_codec = CODEC_HALF;
    long sram_edges = 0;
    const Time limit = Time(hud ? 2000 : 4000) * MS;
    bool timed_out = false;

    while (step != S_FINISHED) {
        // a transfer queued in the past starts now
        Time next_spi = std::max(spi.next_time(), t);
        t = std::min({next_ctrl, next_sram, next_codec, next_spi});
        if (t > limit) {
            timed_out = true;
            break;
        }

        // resets leave in the order of the board: sram and codec after the control domain
        if (t > 2 * US)
            top.rst_ctrl = 0;
        if (t > 3 * US) {
            top.rst_sram = 0;
            top.rst_codec = 0;
        }

        if (t == next_spi) {
            spi.fire(t, top.spi_miso);
            top.spi_sck = spi.sck;
            top.spi_cs_n = spi.cs_n;
            top.spi_mosi = spi.mosi;
        }

        if (t == next_ctrl) {
            top.clk_ctrl = !top.clk_ctrl;
            next_ctrl += CTRL_HALF;
        }

        bool sram_rise = false;
        if (t == next_sram) {
            top.clk_sram = !top.clk_sram;
            next_sram += SRAM_HALF;
            sram_rise = top.clk_sram;
        }
        if (sram_rise) {
            sram_edges++;
            bank_a.edge(top.phy_select_v & 1, top.phy_write_v & 1, uint32_t(top.phy_addr_v & 0x1FFFFF),
                        uint16_t(top.phy_wdata_v), top.phy_drive_v & 1);
            bank_b.edge(top.phy_select_v >> 1 & 1, top.phy_write_v >> 1 & 1, uint32_t(top.phy_addr_v >> 21 & 0x1FFFFF),
                        uint16_t(top.phy_wdata_v >> 16), top.phy_drive_v >> 1 & 1);
            crc_retry += top.cl_st_crc_retry + top.hud_st_crc_retry;
            crc_fail += top.cl_st_crc_fail + top.hud_st_crc_fail;
        }

        bool codec_rise = false;
        if (t == next_codec) {
            top.clk_codec = !top.clk_codec;
            next_codec += CODEC_HALF;
            codec_rise = top.clk_codec;
        }
        if (codec_rise) {
            // handshake and answer as the codec clock samples them
            if (fetch_valid && (hud ? top.hud_fetch_ready : top.cl_fetch_ready)) {
                fetch_valid = false;
                fetch_wait_done = true;
            }
            if (hud ? top.hud_done_valid : top.cl_done_valid) {
                uint32_t d = hud ? top.hud_done_data : top.cl_done_data;
                int line = int(d >> 4);
                int bad = int(d & 15);
                if (!fetch_wait_done || line != fetch_line)
                    fail(tb::fmt("fetch answer for line %d, line %d was asked", line, fetch_line));
                if (bad) {
                    if (fetch_bad < 5)
                        fail(tb::fmt("fetch of line %d found bad slices 0x%X", line, bad));
                    fetch_bad++;
                }
                fetch_wait_done = false;
                fetch_done++;
                fetch_line++;
            }
        }

        top.eval();

        if (sram_rise) {
            top.phy_rdata_v = uint32_t(bank_a.rdata) | uint32_t(bank_b.rdata) << 16;
        }
        if (codec_rise && step == S_FETCH && !fetch_valid && !fetch_wait_done && fetch_line < g.lines) {
            fetch_valid = true;
            uint32_t data = uint32_t(fetch_line) | (fetch_line == 0 ? 1u << 11 : 0u);
            if (hud) {
                top.hud_fetch_valid = 1;
                top.hud_fetch_data = data;
            } else {
                top.cl_fetch_valid = 1;
                top.cl_fetch_data = data;
            }
        } else if (codec_rise && !fetch_valid) {
            top.hud_fetch_valid = 0;
            top.cl_fetch_valid = 0;
        }

        if (t == next_spi || (t == next_ctrl - CTRL_HALF && top.clk_ctrl))
            run_script(t);
    }

    if (timed_out)
        fail(tb::fmt("time-out at %.3f ms in step %d", t / 1e9, int(step)));
    if (sent_bytes != sent.size())
        fail(tb::fmt("%zu of %zu bytes sent", sent_bytes, sent.size()));

    // whole region read back from both arrays against the reference stream
    long mismatches = 0, missing = 0, repeated = 0, outside = 0;
    const uint32_t base = g.base[index];
    const uint32_t words = uint32_t(g.bank_words());
    for (size_t n = 0; n < stream.words.size(); n++) {
        cdb::LimpAddress a = cdb::limp_word_address(g, index, n);
        const Bank& b = a.bank ? bank_b : bank_a;
        if (b.writes[a.address] == 0)
            missing++;
        else if (b.writes[a.address] > 1)
            repeated++;
        if (b.mem[a.address] != stream.words[n]) {
            if (mismatches < 5)
                fail(tb::fmt("bank %c word 0x%06X (stream word %zu) is 0x%04X, expected 0x%04X", a.bank ? 'B' : 'A',
                             a.address, n, b.mem[a.address], stream.words[n]));
            mismatches++;
        }
    }
    for (int k = 0; k < 2; k++) {
        const Bank& b = k ? bank_b : bank_a;
        const std::vector<uint16_t>& initial = k ? initial_b : initial_a;
        for (uint32_t addr = 0; addr < BANK_WORDS; addr++) {
            if (addr >= base && addr < base + words)
                continue;
            if (b.writes[addr] || b.mem[addr] != initial[addr]) {
                if (outside < 5)
                    fail(tb::fmt("bank %c word 0x%06X written outside the region", k ? 'B' : 'A', addr));
                outside++;
            }
        }
    }
    if (mismatches)
        fail(tb::fmt("%ld words of the region differ from the stream", mismatches));
    if (missing || repeated)
        fail(tb::fmt("%ld words never written, %ld written more than once", missing, repeated));
    if (outside)
        fail(tb::fmt("%ld words written outside the region", outside));
    if (bank_a.drive_errors || bank_b.drive_errors)
        fail(tb::fmt("data drive out of step with the write data cycles (A %ld, B %ld)", bank_a.drive_errors,
                     bank_b.drive_errors));
    if (options.fetch) {
        if (fetch_done != g.lines)
            fail(tb::fmt("%d of %d lines fetched", fetch_done, g.lines));
        if (fetch_bad || crc_retry || crc_fail)
            fail(tb::fmt("fetch found %d bad lines, %ld crc retries, %ld crc failures", fetch_bad, crc_retry, crc_fail));
        if (!latched_seen)
            fail("the limp-home buffer was not reported latched after the fetch");
    }

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("limp_bench: %s load over spi %.3f ms (%zu bytes in %zu-byte writes), simulated %.3f ms, "
                "%ld sram clocks, wall %.1f s\n",
                name, (load_end - load_start) / 1e9, sent_bytes, options.chunk, t / 1e9, sram_edges, wall);
    std::printf("limp_bench: sram writes A %ld B %ld, region %u words a bank from 0x%06X, %ld mismatches, "
                "%ld outside\n",
                bank_a.write_count, bank_b.write_count, words, base, mismatches, outside);
    if (options.fetch)
        std::printf("limp_bench: fetched %d lines, %d bad, %ld crc retries, %ld crc failures, latched %d\n",
                    fetch_done, fetch_bad, crc_retry, crc_fail, int(latched_seen));
    if (failures.empty())
        std::printf("limp_bench: PASS %s, LH_STATUS 0x%06X\n", name, final_status);
    else
        std::printf("limp_bench: FAIL %s, %zu errors\n", name, failures.size());
    return failures.empty() ? 0 : 1;
}
