#include "scoreboard.h"
#include "sram_model.h"
#include "spi_master.h"
#include "../../model/codec.h"
#include "../../model/limp.h"
#include "../../model/bringup.h"
#include "bringup.h"

#include <cstring>
#include <functional>

using namespace tb;

namespace {

int passed = 0, failed = 0;

void result(const char* name, bool ok, const std::string& why = "") {
    if (ok) {
        passed++;
        std::printf("PASS %s\n", name);
    } else {
        failed++;
        std::printf("FAIL %s: %s\n", name, why.c_str());
    }
}

// pixels 5 onwards of a rebuilt record line against the pattern words of each link
std::string pattern_check(const Picture& p, const Raster& r) {
    int links = r.ppc;
    std::vector<uint32_t> words[2] = {pattern_words(PATTERN_SEED_A, r.beats()), pattern_words(PATTERN_SEED_B, r.beats())};
    for (int x = 5; x < r.ha; x++) {
        int link = x % links, beat = x / links;
        uint32_t want = x < 8 ? 0 : words[link][size_t(beat - 8 / links)];
        if (p.at(x, r.va) != want)
            return fmt("pixel %d is %06x, the pattern gives %06x", x, p.at(x, r.va), want);
    }
    return "";
}

// source pins straight into a panel receiver that expects the record line too
std::string loopback(int panel, bool with_stop, bool spoil, bool lane_fault = false) {
    Raster r = raster_for(panel, true);
    Raster rx_raster = r;
    rx_raster.va = r.va + 1;
    rx_raster.vt_min = r.vt - 1;
    rx_raster.vt_max = r.vt + 1;
    PanelSource source(panel, r, 7);
    source.set_ppm(40, 60, 300);
    source.set_jitter(20);
    source.set_skew(0.3);
    if (with_stop) {
        LinkStop s;
        s.frame = 2;
        s.line = 10;
        s.beat = 5;
        s.duration = 30 * US;
        source.add_stop(s);
    }
    if (lane_fault) {
        // lanes 0 and 1 swapped on the last link, lane 0 of the first link reversed
        LaneFault& swap = source.lane_fault(source.links() - 1);
        swap.from_frame = 1;
        swap.map[0] = 1;
        swap.map[1] = 0;
        LaneFault& reverse = source.lane_fault(0);
        reverse.from_frame = 1;
        reverse.reversed |= 1;
    }
    PanelReceiver receiver(panel, rx_raster);
    source.start(1 * US);
    Time end = 1 * US + Time(7.3 * r.frame_period_ps());
    Time t = 0;
    while (t < end) {
        t = source.next_time();
        source.fire(t);
        receiver.sample(t, source.pins[0], source.pins[1]);
    }
    int checked = 0;
    for (auto& out : receiver.done) {
        // match by the first picture line
        const SentFrame* in = nullptr;
        for (auto& f : source.sent)
            if (f.lines_sent == r.va && std::llabs(out.start - f.start) < 2 * US)
                in = &f;
        if (!in)
            continue;
        if (spoil)
            out.picture.at(3, 5) ^= 0x10;
        if (out.errors.size() && out.index > 0 && !with_stop)
            return fmt("frame %d: %s", out.index, out.errors[0].c_str());
        for (int y = 0; y < r.va; y++)
            for (int x = 0; x < r.ha; x++)
                if (out.picture.at(x, y) != in->picture.at(x, y))
                    return fmt("frame %d pixel %d,%d is %06x, sent %06x", in->index, x, y, out.picture.at(x, y),
                               in->picture.at(x, y));
        // record line
        uint8_t b[15];
        for (int k = 0; k < 5; k++) {
            uint32_t p = out.picture.at(k, r.va);
            b[3 * k] = uint8_t(p >> 16);
            b[3 * k + 1] = uint8_t(p >> 8);
            b[3 * k + 2] = uint8_t(p);
        }
        uint32_t sync = uint32_t(b[0]) << 24 | b[1] << 16 | b[2] << 8 | b[3];
        uint32_t counter = uint32_t(b[4]) << 24 | b[5] << 16 | b[6] << 8 | b[7];
        uint32_t crc = uint32_t(b[8]) << 24 | b[9] << 16 | b[10] << 8 | b[11];
        uint16_t c16 = 0xFFFF;
        for (int i = 0; i < 12; i++)
            c16 = crc16_byte(c16, b[i]);
        bool valid = sync == 0x5A3CC3A5u && c16 == uint16_t(b[12] << 8 | b[13]);
        if (valid != in->record_valid || (valid && counter != in->counter) ||
            (crc == picture_crc32(in->picture)) != in->crc_ok)
            return fmt("frame %d record does not check", in->index);
        if (lane_fault && in->index > 0 && (in->record_valid || in->crc_ok))
            return fmt("frame %d passes its checks through the lane fault", in->index);
        if (!lane_fault) {
            std::string e = pattern_check(out.picture, r);
            if (!e.empty())
                return fmt("frame %d record line %s", in->index, e.c_str());
        }
        checked++;
    }
    if (receiver.clock_errors())
        return fmt("%d clock lane errors", receiver.clock_errors());
    if (checked < (with_stop ? 4 : 5))
        return fmt("only %d frames rebuilt", checked);
    return "";
}

std::string pattern_vectors(bool spoil) {
    // W(0) to W(5) of each seed as {r, g, b}
    const uint32_t a[6] = {0xFFFE00, 0x040018, 0x005001, 0xE00440, 0x198055, 0x01FE04};
    const uint32_t b[6] = {0x56BBF7, 0x983150, 0xA7E3D0, 0x48E1B2, 0x45AD9D, 0xED4C6F};
    auto wa = pattern_words(spoil ? 0x7FFE : PATTERN_SEED_A, 6);
    auto wb = pattern_words(PATTERN_SEED_B, 6);
    for (int n = 0; n < 6; n++) {
        if (wa[size_t(n)] != a[n])
            return fmt("seed 7fff W(%d) is %06x, the vector is %06x", n, wa[size_t(n)], a[n]);
        if (wb[size_t(n)] != b[n])
            return fmt("seed 2b5d W(%d) is %06x, the vector is %06x", n, wb[size_t(n)], b[n]);
    }
    // the sequence repeats after 32767 bits and no sooner than its period
    auto long_run = pattern_words(PATTERN_SEED_A, 32767);
    std::vector<uint8_t> bits;
    for (uint32_t w : long_run)
        for (int k = 23; k >= 0; k--)
            bits.push_back(uint8_t(w >> k & 1));
    for (int i = 0; i < 15; i++)
        if (bits[size_t(i)] != bits[size_t(32767 + i)] || bits[size_t(i)] != 1)
            return "seed 7fff does not repeat after 32767 bits";
    for (size_t i = 1; i < 32767; i++)
        if (std::equal(bits.begin(), bits.begin() + 15, bits.begin() + long(i)))
            return fmt("seed 7fff repeats after %zu bits", i);
    return "";
}

std::string crc_reference() {
    // check values of the two crc definitions on "123456789"
    uint32_t c32 = 0xFFFFFFFFu;
    uint16_t c16 = 0xFFFF;
    for (const char* p = "123456789"; *p; p++) {
        c32 = crc32_byte(c32, uint8_t(*p));
        c16 = crc16_byte(c16, uint8_t(*p));
    }
    c32 ^= 0xFFFFFFFFu;
    if (c32 != 0xFC891918u)
        return fmt("crc-32 check value %08x", c32);
    if (c16 != 0x29B1)
        return fmt("crc-16 check value %04x", c16);
    return "";
}

// cycle script for the sram model: clock edges every 7.65 ns, inputs set at
// mid-cycle unless the step says otherwise
struct SramStep {
    bool ce, we;
    uint32_t addr;
    bool drive;
    uint16_t data;
    Time offset;  // input change relative to mid-cycle
};

// controls at the levels that the bridge drives, out of reset
SramPins enabled_pins() {
    SramPins p;
    p.ce2 = 1;
    p.ce3_n = 0;
    p.bw_n = 0;
    p.adv_ld_n = 0;
    p.cen_n = 0;
    p.oe_n = 0;
    p.zz = 0;
    p.mode = 0;
    p.reset = false;
    return p;
}

using PinEdit = std::function<void(SramPins&, size_t)>;

void run_sram(SramModel& m, const std::vector<SramStep>& steps, std::vector<uint16_t>* reads, const PinEdit& edit) {
    Time period = 7650, t = 0;
    SramPins p = enabled_pins();
    for (size_t n = 0; n < steps.size() + 4; n++) {
        // mid-cycle: new inputs
        SramStep s = n < steps.size() ? steps[n] : SramStep{false, false, 0, false, 0, 0};
        Time mid = t + period / 2 + s.offset;
        m.fire(mid);
        p.ce_n = !s.ce;
        p.we_n = !s.we;
        p.addr = s.addr;
        p.dq_en = s.drive ? 0xFFFF : 0;
        p.dq_out = s.data;
        p.dqp_en = s.drive ? 3 : 0;
        p.dqp_out = 0;
        if (edit)
            edit(p, n);
        p.clk = 0;
        m.observe(mid, p);
        // capture just before the next edge
        Time capture = t + period - 100;
        while (m.next_time() <= capture)
            m.fire(m.next_time());
        if (reads)
            reads->push_back(m.bus(p.dq_out, p.dq_en));
        t += period;
        m.fire(t);
        p.clk = 1;
        m.observe(t, p);
        Time low = t + period / 4;
        m.fire(low);
        p.clk = 0;
        m.observe(low, p);
    }
}

std::string sram_script(const std::vector<SramStep>& steps, int expect_violations, int expect_contentions,
                        std::vector<uint16_t>* reads) {
    SramModel m("SRAM T", 12, 3);
    run_sram(m, steps, reads, nullptr);
    if (m.violations != expect_violations || m.contentions != expect_contentions)
        return fmt("%d violations and %d contentions, expected %d and %d%s%s", m.violations, m.contentions,
                   expect_violations, expect_contentions, m.messages.empty() ? "" : ": ",
                   m.messages.empty() ? "" : m.messages[0].c_str());
    return "";
}

std::string sram_checks() {
    // write 0x1234 at 5, read it back after one deselect cycle
    std::vector<SramStep> good = {
        {true, true, 5, false, 0, 0},  {false, false, 0, false, 0, 0}, {false, false, 0, true, 0x1234, 0},
        {false, false, 0, false, 0, 0}, {true, false, 5, false, 0, 0},  {false, false, 0, false, 0, 0},
        {false, false, 0, false, 0, 0},
    };
    std::vector<uint16_t> reads;
    auto e = sram_script(good, 0, 0, &reads);
    if (!e.empty())
        return "legal sequence: " + e;
    // inputs of step 4 are sampled at edge 5, data at edge 7, captured in the cycle after
    bool seen = false;
    for (auto v : reads)
        if (v == 0x1234)
            seen = true;
    if (!seen)
        return "read data never seen on the bus";
    // read then a write whose data lands in the read data cycle
    std::vector<SramStep> clash = {
        {true, false, 5, false, 0, 0}, {true, true, 6, false, 0, 0}, {false, false, 0, false, 0, 0},
        {false, false, 0, true, 0x55, 0}, {false, false, 0, false, 0, 0},
    };
    e = sram_script(clash, 0, 1, nullptr);
    if (e.empty())
        return "turn without a deselect cycle was not flagged";
    // address that changes at the clock edge
    std::vector<SramStep> hold = {
        {true, false, 5, false, 0, 3825}, {true, false, 6, false, 0, 3825}, {false, false, 0, false, 0, 0},
    };
    e = sram_script(hold, 0, 0, nullptr);
    if (e.empty())
        return "address change at the clock edge was not flagged";

    // every control at a stopping level, or the parity left undriven, fails the legal sequence
    struct BadControl {
        const char* what;
        PinEdit edit;
    };
    std::vector<BadControl> bad = {
        {"CEN# high", [](SramPins& p, size_t) { p.cen_n = 1; }},
        {"ZZ high", [](SramPins& p, size_t) { p.zz = 1; }},
        {"ADV/LD# high", [](SramPins& p, size_t) { p.adv_ld_n = 1; }},
        {"MODE high", [](SramPins& p, size_t) { p.mode = 1; }},
        {"CE2 low", [](SramPins& p, size_t) { p.ce2 = 0; }},
        {"CE3# high", [](SramPins& p, size_t) { p.ce3_n = 1; }},
        {"BWa# and BWb# high", [](SramPins& p, size_t) { p.bw_n = 3; }},
        {"OE# high in the read data cycle", [](SramPins& p, size_t n) { p.oe_n = n == 5; }},
        {"parity left undriven", [](SramPins& p, size_t) { p.dqp_en = 0; }},
        {"pins left at their pull levels", [](SramPins& p, size_t) {
             SramPins pulled;
             pulled.addr = p.addr;
             pulled.ce_n = p.ce_n;
             pulled.we_n = p.we_n;
             pulled.dq_out = p.dq_out;
             pulled.dq_en = p.dq_en;
             pulled.dqp_en = p.dqp_en;
             pulled.reset = false;
             p = pulled;
         }},
    };
    for (auto& b : bad) {
        SramModel m("SRAM T", 12, 3);
        run_sram(m, good, nullptr, b.edit);
        if (m.violations == 0)
            return fmt("%s was not flagged", b.what);
    }

    // the same pins in reset are not checked
    SramModel quiet("SRAM T", 12, 3);
    run_sram(quiet, good, nullptr, [](SramPins& p, size_t) {
        p.cen_n = 1;
        p.reset = true;
    });
    if (quiet.violations != 0)
        return "a control was checked during the bridge's sram reset";
    return "";
}

// bytes seen by a mode 0 slave sampling on the rising edge
std::string spi_checks() {
    SpiMaster spi(4.0);
    std::vector<uint8_t> seen;
    Time rise_last = -1, fall_last = -1;
    int bits = 0;
    uint8_t byte = 0, last_sck = 0;
    bool ok_period = true;
    spi.write32(0x001008, 0x8102A0B0u, 0);
    Time t = 0;
    while (!spi.idle() || t == 0) {
        t = spi.next_time();
        if (t == INT64_MAX)
            break;
        spi.fire(t, 0);
        if (spi.sck && !last_sck) {
            if (rise_last >= 0 && t - rise_last < 250 * NS)
                ok_period = false;
            rise_last = t;
            byte = uint8_t(byte << 1 | spi.mosi);
            if (++bits == 8) {
                seen.push_back(byte);
                bits = 0;
            }
        }
        if (!spi.sck && last_sck)
            fall_last = t;
        last_sck = spi.sck;
    }
    (void)fall_last;
    std::vector<uint8_t> want = {0x02, 0x00, 0x10, 0x08, 0x81, 0x02, 0xA0, 0xB0};
    if (seen != want)
        return fmt("%zu bytes seen", seen.size());
    if (!ok_period)
        return "SCK faster than 4 MHz";
    return "";
}

std::string codec_checks() {
    Raster r = raster_for(CLUSTER, true);
    Picture p = make_picture(r, 3);
    int w = r.slice_width;
    cdb::SliceState enc, dec, dec2;
    enc.reset(w);
    dec.reset(w);
    dec2.reset(w);
    std::vector<cdb::Rgb> in(w), out(w), out2(w);
    std::vector<uint16_t> words(cdb::line_words(w));
    int differ = 0;
    for (int y = 0; y < r.va; y++) {
        for (int x = 0; x < w; x++) {
            uint32_t v = p.at(x, y);
            in[x] = cdb::Rgb{uint8_t(v >> 16), uint8_t(v >> 8), uint8_t(v)};
        }
        cdb::encode_line(w, y, in.data(), enc, words.data(), nullptr);
        if (!cdb::decode_line(w, y, words.data(), dec, out.data()))
            return fmt("line %d does not decode", y);
        std::vector<cdb::Rgb> rec(w);
        cdb::reconstructed_line(enc, rec.data());
        for (int x = 0; x < w; x++)
            if (rec[x].r != out[x].r || rec[x].g != out[x].g || rec[x].b != out[x].b)
                return fmt("line %d decodes differently from the encoder's reconstruction", y);
        if (y == 5)
            cdb::conceal_line(w, y, dec2, out2.data());
        else
            cdb::decode_line(w, y, words.data(), dec2, out2.data());
        for (int x = 0; x < w; x++)
            if (out2[x].g != out[x].g)
                differ += y >= 16 ? 1000 : 1;
    }
    if (differ == 0)
        return "concealment changes nothing";
    if (differ >= 1000)
        return "concealment spreads past the restart line";
    return "";
}

std::string overlay_checks() {
    if (blend(0x000000, 0xFFFFFF, 15) != 0xFFFFFF)
        return "full coverage";
    if (blend(0x102030, 0xFF0000, 0) != 0x102030)
        return "zero coverage";
    // c = 7: alpha 7, (255 * 7 + 0 * 9 + 8) >> 4 = 112
    if (blend(0x000000, 0x0000FF, 7) != 112)
        return fmt("coverage 7 gives %06x", blend(0x000000, 0x0000FF, 7));
    SlotTable slots{};
    IconStore icons;
    icons.write_byte(0, 0xF0);
    slots[0] = Slot{true, 0, 2, 1, 0x00FF00};
    slots[1] = Slot{true, 1, 2, 1, 0xFF0000};  // empty icon, must not hide slot 0
    std::vector<uint32_t> line(8, 0x101010);
    overlay_line(slots, icons, 1, 8, 4, line.data());
    if (line[2] != 0x00FF00 || line[3] != 0x101010)
        return fmt("slot drawing %06x %06x", line[2], line[3]);
    return "";
}

// a render cut short by an overrun shows a prefix of the slots in index order
std::string truncated_checks() {
    IconStore icons;
    for (uint32_t b = 0; b < 32; b++)
        icons.write_byte(b, 0xFF);  // icon 0, row 0, all 64 columns full
    SlotTable slots{};
    slots[3] = Slot{true, 0, 0, 0, 0xFF0000};
    slots[9] = Slot{true, 0, 32, 0, 0x0000FF};  // overlaps slot 3 from x 32, drawn over it
    const int w = 128;
    std::vector<uint32_t> video(w, 0x202020);
    auto draw = [&](const SlotTable& t) {
        std::vector<uint32_t> l(video);
        overlay_line(t, icons, 0, w, 4, l.data());
        return l;
    };
    auto accepted = [&](const std::vector<uint32_t>& seen) {
        return truncated_render_matches(slots, icons, 0, w, 4, video.data(), seen.data());
    };
    SlotTable only3{}, only9{};
    only3[3] = slots[3];
    only9[9] = slots[9];
    std::vector<uint32_t> part9 = draw(only3);  // slot 9 drawn up to x 48
    for (int x = 32; x < 48; x++)
        part9[size_t(x)] = 0x0000FF;
    if (!accepted(draw(slots)) || !accepted(draw(only3)) || !accepted(video) || !accepted(part9))
        return "a prefix of the slot order is rejected";
    if (accepted(draw(only9)))
        return "slot 9 without slot 3 is accepted";
    std::vector<uint32_t> hole = draw(slots);
    hole[70] = 0x202020;  // slot 9 missing in its middle, drawn again after
    if (accepted(hole))
        return "a gap inside a slot is accepted";
    std::vector<uint32_t> colour = draw(slots);
    colour[10] = 0xFF0001;
    if (accepted(colour))
        return "a wrong colour is accepted";
    return "";
}


// input frames of one cluster panel, fed straight into a scoreboard
struct StoreCase {
    Raster r = raster_for(CLUSTER, true);
    PanelSource source{CLUSTER, r, 1};
    Failures failures;
    Scoreboard board{CLUSTER, r, source, failures};
    double line = r.line_period_ps(), frame = r.frame_period_ps();

    explicit StoreCase(unsigned rules) {
        board.prediction.rules = rules;
        board.alignment(0, true);
    }
    Time at(int k, double lines) const { return Time(2 * frame + k * frame + lines * line); }

    // frame k, good unless told otherwise, with its boundary in lock
    SentFrame& add(bool good = true, bool with_boundary = true) {
        SentFrame f;
        f.index = int(source.sent.size());
        f.counter = uint32_t(f.index + 1);
        f.start = at(f.index, 0);
        for (int y = 0; y <= r.va; y++)
            f.line_start[y] = at(f.index, y);
        f.record_end = at(f.index, r.va + 1);
        f.delivered.assign(size_t(r.va), 1);
        f.lines_sent = r.va;
        f.picture_whole = f.record_valid = f.timing_ok = true;
        f.crc_ok = good;
        source.sent.push_back(f);
        if (with_boundary)
            board.boundary(at(f.index, r.va + 7.5));
        return source.sent.back();
    }
    // frames that an output frame starting after frame k's boundary may show
    std::set<int> after(int k) { return board.predicted_frames(at(k + 1, 0.5)); }
    // the design's commit of frame k, as the frame store gives it
    void commit(int k, int buffer) { board.commit(at(k, r.va + 0.9), buffer); }
};

std::string frames_text(const std::set<int>& s) {
    std::string t;
    for (int f : s)
        t += fmt("%s%d", t.empty() ? "" : " ", f);
    return "{" + t + "}";
}

unsigned store_rules = ~0u;

// good frames commit in turn to buffers 0 and 1, and the design's commits must agree
std::string store_commits() {
    StoreCase c(store_rules);
    for (int k = 0; k < 5; k++)
        c.add();
    for (int k = 0; k < 5; k++) {
        auto s = c.after(k);
        if (s != std::set<int>{k})
            return fmt("after frame %d the prediction is %s", k, frames_text(s).c_str());
    }
    StoreCase good(store_rules), missing(store_rules), wrong(store_rules);
    for (StoreCase* x : {&good, &missing, &wrong})
        for (int k = 0; k < 5; k++) {
            x->add();
            if (x != &missing || k != 2)
                x->commit(k, x == &wrong && k == 3 ? 0 : k % 2);
        }
    for (StoreCase* x : {&good, &missing, &wrong}) {
        x->after(4);
        x->board.check_commits();
    }
    if (good.failures.count)
        return "correct commits fail: " + good.failures.first;
    if (!missing.failures.count)
        return "a missing commit passes";
    if (!wrong.failures.count)
        return "a commit into the wrong buffer passes";
    return "";
}

// a frame with a bad verdict is not committed, and a commit of it fails
std::string store_verdict() {
    StoreCase c(store_rules), extra(store_rules);
    for (StoreCase* x : {&c, &extra})
        for (int k = 0; k < 4; k++) {
            x->add(k != 2);
            if (k != 2 || x == &extra)
                x->commit(k, k == 3 ? 0 : k % 2);
        }
    auto s2 = c.after(2), s3 = c.after(3);
    if (s2 != std::set<int>{1} || s3 != std::set<int>{3})
        return fmt("after frames 2 and 3 the prediction is %s and %s", frames_text(s2).c_str(), frames_text(s3).c_str());
    c.board.check_commits();
    extra.after(3);
    extra.board.check_commits();
    if (c.failures.count)
        return "the commits fail: " + c.failures.first;
    if (!extra.failures.count)
        return "a commit of the bad frame passes";
    // a frame before the receiver is surely aligned may be good or bad
    StoreCase training(store_rules);
    training.board.alignment(0, false);
    training.board.alignment(training.at(0, -10), true);
    training.add();
    auto s0 = training.after(0);
    if (s0 != std::set<int>{-1, 0})
        return "a frame in training gives " + frames_text(s0);

    // aligned after the vsync before frame 0, so frame 0 is the first frame
    // framed and frame 1 may be charged with its timing too
    StoreCase framing(store_rules);
    framing.board.alignment(0, false);
    framing.board.alignment(framing.at(1, -70), true);
    for (int k = 0; k < 3; k++)
        framing.add();
    framing.after(0);
    auto f1 = framing.after(1), f2 = framing.after(2);
    if (f1 != std::set<int>{-1, 0, 1} || f2 != std::set<int>{2})
        return fmt("alignment before frame 0 gives %s and %s", frames_text(f1).c_str(), frames_text(f2).c_str());

    // a control reset restarts the reference time of frame 2's period check
    StoreCase control(store_rules);
    for (int k = 0; k < 4; k++)
        control.add();
    control.board.control_reset(control.at(2, -10), true);
    control.board.control_reset(control.at(2, -9), false);
    control.after(1);
    auto k2 = control.after(2), k3 = control.after(3);
    if (k2 != std::set<int>{1, 2} || k3 != std::set<int>{3})
        return fmt("a control reset before frame 2 gives %s and %s", frames_text(k2).c_str(), frames_text(k3).c_str());
    return "";
}

// the commit of frame 1 comes after the boundary, so the decoders hold
// frame 0's buffer, which frame 2 would need; frame 2 is not stored
std::string store_latched() {
    StoreCase c(store_rules);
    c.add();
    c.add(true, false);
    c.board.boundary(c.at(1, c.r.va - 2));
    c.add();
    c.add();
    c.after(0);
    auto s1 = c.after(1), s2 = c.after(2), s3 = c.after(3);
    if (s1 != std::set<int>{0} || s2 != std::set<int>{1} || s3 != std::set<int>{3})
        return fmt("after frames 1 to 3 the prediction is %s %s %s", frames_text(s1).c_str(), frames_text(s2).c_str(),
                   frames_text(s3).c_str());
    return "";
}

// a boundary inside the commit window latches either frame, and the next
// frame is stored only in the branch whose latch left its buffer free
std::string store_window() {
    StoreCase c(store_rules);
    c.add();
    c.add(true, false);
    c.board.boundary(c.at(1, c.r.va + 1));
    c.add();
    c.add();
    c.after(0);
    auto s1 = c.after(1), s2 = c.after(2);
    if (s1 != std::set<int>{0, 1} || s2 != std::set<int>{1, 2})
        return fmt("after frames 1 and 2 the prediction is %s and %s", frames_text(s1).c_str(), frames_text(s2).c_str());
    // the output showed frame 0 after frame 1's boundary, so frame 2 was not stored
    StoreCase o(store_rules);
    o.add();
    o.add(true, false);
    o.board.boundary(o.at(1, o.r.va + 1));
    o.add();
    o.after(0);
    o.after(1);
    o.board.prediction.observed({0});
    auto t2 = o.after(2);
    if (t2 != std::set<int>{1})
        return "after the output showed frame 0 the prediction is " + frames_text(t2);
    // a boundary five lines after the commit window leaves one frame
    StoreCase l(store_rules);
    l.add();
    l.add(true, false);
    l.board.boundary(l.at(1, l.r.va + 2.3));
    l.after(0);
    auto u1 = l.after(1);
    if (u1 != std::set<int>{1})
        return "a boundary after the commit window gives " + frames_text(u1);
    return "";
}

// a codec reset inside a frame, or an sram reset after a commit, keeps that frame from the hold
std::string store_resets() {
    StoreCase codec(store_rules);
    for (int k = 0; k < 4; k++)
        codec.add();
    codec.board.store_reset(codec.at(2, 10), false, true);
    codec.board.store_reset(codec.at(2, 11), false, false);
    codec.board.store_reset(codec.at(3, codec.r.va + 3), false, true);
    codec.board.store_reset(codec.at(3, codec.r.va + 4), false, false);
    codec.after(1);
    auto c2 = codec.after(2), c3 = codec.after(3);
    if (c2 != std::set<int>{1} || c3 != std::set<int>{3})
        return fmt("codec resets in frame 2 and after frame 3's commit give %s and %s", frames_text(c2).c_str(),
                   frames_text(c3).c_str());

    StoreCase sram(store_rules);
    for (int k = 0; k < 3; k++)
        sram.add();
    sram.board.store_reset(sram.at(1, sram.r.va + 3), true, true);
    sram.board.store_reset(sram.at(1, sram.r.va + 4), true, false);
    sram.after(0);
    auto m1 = sram.after(1), m2 = sram.after(2);
    if (m1 != std::set<int>{-1} || m2 != std::set<int>{2})
        return fmt("an sram reset after frame 1's commit gives %s and %s", frames_text(m1).c_str(), frames_text(m2).c_str());

    // a line 0 that arrives during a codec reset is dropped with its frame
    StoreCase edge(store_rules);
    for (int k = 0; k < 3; k++)
        edge.add();
    edge.board.store_reset(edge.at(2, -1), false, true);
    edge.board.store_reset(edge.at(2, 0.9), false, false);
    edge.after(1);
    auto e2 = edge.after(2);
    if (e2 != std::set<int>{1})
        return "a codec reset over line 0 of frame 2 gives " + frames_text(e2);
    return "";
}

// the limp-home picture from the boundary after its commit, the older one until then,
// black once a frame was committed and lost, and nothing after a control reset
std::string store_limp() {
    StoreCase c(store_rules);
    int a = c.board.limp_picture(nullptr), b = c.board.limp_picture(nullptr);
    c.board.limp_commit(c.at(0, 10), c.at(0, 11), a);
    c.board.boundary(c.at(0, c.r.va + 7.5));
    c.board.limp_commit(c.at(1, 10), c.at(1, 11), b);
    c.board.boundary(c.at(1, c.r.va + 7.5));
    auto s0 = c.board.predicted_frames(c.at(1, 0.5)), s1 = c.board.predicted_frames(c.at(1, 20));
    auto s2 = c.board.predicted_frames(c.at(2, 0.5));
    std::set<int> pa{StorePrediction::limp_frame(a)}, pb{StorePrediction::limp_frame(b)};
    if (s0 != pa || s1 != pa || s2 != pb)
        return fmt("two limp-home commits give %s, %s and %s", frames_text(s0).c_str(), frames_text(s1).c_str(),
                   frames_text(s2).c_str());

    StoreCase g(store_rules);
    int p = g.board.limp_picture(nullptr);
    g.board.limp_commit(g.at(0, -30), g.at(0, -29), p);
    g.add();
    g.add();
    g.board.store_reset(g.at(1, g.r.va + 3), true, true);
    g.board.store_reset(g.at(1, g.r.va + 4), true, false);
    auto g0 = g.after(0), g1 = g.after(1);
    if (g0 != std::set<int>{0} || g1 != std::set<int>{-1})
        return fmt("an sram reset after a commit with a valid limp-home frame gives %s and %s", frames_text(g0).c_str(),
                   frames_text(g1).c_str());

    StoreCase k(store_rules);
    int q = k.board.limp_picture(nullptr);
    k.board.limp_commit(k.at(0, 10), k.at(0, 11), q);
    k.board.boundary(k.at(0, k.r.va + 7.5));
    k.board.control_reset(k.at(1, 10), true);
    k.board.control_reset(k.at(1, 11), false);
    k.board.boundary(k.at(1, k.r.va + 7.5));
    auto k0 = k.after(0), k1 = k.after(1);
    if (k0 != std::set<int>{StorePrediction::limp_frame(q)} || k1 != std::set<int>{-1})
        return fmt("a control reset after a limp-home commit gives %s and %s", frames_text(k0).c_str(),
                   frames_text(k1).c_str());
    return "";
}

// the model's load stream against the stored format, with this file's own crcs and addresses
std::string limp_stream_checks(bool spoil) {
    const size_t full[2] = {1388160, 616320};
    const uint32_t bases[2][2] = {{1048576, 1549696}, {1395616, 1896736}};
    for (int p : {CLUSTER, HUD}) {
        if (cdb::limp_geometry(p, 0).stream_bytes() != full[p])
            return fmt("%s full-size stream of %zu bytes", panel_name(p), cdb::limp_geometry(p, 0).stream_bytes());
        Raster r = raster_for(p, 1);
        Picture picture = make_limp_picture(r, 5);
        std::vector<cdb::Rgb> rgb(picture.pixels.size());
        for (size_t i = 0; i < rgb.size(); i++)
            rgb[i] = cdb::Rgb{uint8_t(picture.pixels[i] >> 16), uint8_t(picture.pixels[i] >> 8), uint8_t(picture.pixels[i])};
        for (int index : {0, 1}) {
            cdb::LimpStream st = cdb::limp_stream(p, 1, index, rgb);
            int per_bank = p == CLUSTER ? 2 : 1, len = 17, lines = 32;
            size_t bank_words = size_t(lines * per_bank * len);
            if (st.words.size() != 2 * bank_words || st.bytes.size() != 4 * bank_words)
                return fmt("%s stream of %zu words and %zu bytes", panel_name(p), st.words.size(), st.bytes.size());
            uint32_t crc = 0xFFFFFFFFu;
            for (uint8_t byte : st.bytes)
                crc = crc32_byte(crc, byte);
            if (crc != st.crc32)
                return fmt("%s stream crc-32 %08x, the model gives %08x", panel_name(p), crc, st.crc32);
            auto addresses = cdb::limp_word_addresses(st.geometry, index);
            int code = 2 + index;
            for (int bank = 0; bank < 2; bank++)
                for (int line = 0; line < lines; line++)
                    for (int slot = 0; slot < per_bank; slot++) {
                        // the stream takes the words of bank A and bank B in turn
                        size_t first = size_t((line * per_bank + slot) * len);
                        uint16_t seed = uint16_t((code & 1) << 11 | (code >> 1 & 1) << 10 | line);
                        uint16_t c = seed, last = 0;
                        for (int w = 0; w < len; w++) {
                            size_t n = 2 * (first + size_t(w)) + size_t(bank);
                            last = st.words[n];
                            uint32_t address = bases[p][index] + uint32_t(line * per_bank * len + slot * len + w);
                            if (addresses[n] != address)
                                return fmt("%s word %zu at %u, %u expected", panel_name(p), n, addresses[n], address);
                            if (st.bytes[2 * n] != st.words[n] >> 8 || st.bytes[2 * n + 1] != (st.words[n] & 255))
                                return fmt("%s word %zu is not sent high byte first", panel_name(p), n);
                            if (w < len - 1)
                                c = crc16_word(c, st.words[n]);
                        }
                        if (c != last)
                            return fmt("%s line %d slot %d bank %d: crc word %04x, %04x expected", panel_name(p), line,
                                       slot, bank, last, c);
                    }
            auto bytes = st.bytes;
            if (spoil)
                bytes[100] ^= 0x10;
            cdb::LimpCheck check = cdb::limp_decode(p, 1, index, bytes);
            if (!check.ok())
                return fmt("%s stream decodes with %d crc errors and %d illegal lines", panel_name(p), check.crc_errors,
                           check.illegal_lines);
            for (size_t i = 0; i < rgb.size(); i++)
                if (check.decoded[i].r != st.decoded[i].r || check.decoded[i].g != st.decoded[i].g ||
                    check.decoded[i].b != st.decoded[i].b)
                    return fmt("%s decode differs from the stream's picture at pixel %zu", panel_name(p), i);
            bytes[101] ^= 0x01;
            if (cdb::limp_decode(p, 1, index, bytes).crc_errors == 0)
                return fmt("%s a changed stream byte passes the record crc", panel_name(p));
        }
    }
    return "";
}

std::string store_test() {
    StoreCase c(store_rules);
    c.add();
    c.add();
    c.board.test_start(c.at(2, 10), c.at(2, 10.3), 1);
    c.add();
    c.add();
    c.board.test_end(c.at(3, 40), c.at(3, 41), 1);
    c.add();
    c.add();
    auto s1 = c.after(1), s2 = c.after(2), s3 = c.after(3), s4 = c.after(4);
    if (s1 != std::set<int>{1} || s2 != std::set<int>{-1} || s3 != std::set<int>{-1} || s4 != std::set<int>{4})
        return fmt("a board test from frame 2 line 10 to frame 3 line 40 gives %s, %s, %s and %s",
                   frames_text(s1).c_str(), frames_text(s2).c_str(), frames_text(s3).c_str(), frames_text(s4).c_str());
    return "";
}

// a live frame whose line y arrived beats short, shown from the input for its first
// live_beats beats and after them from the decoded last good frame, or from the line
// store slot that line y - 4 left there
bool short_line_accepted(int y, int beats, int live_beats, bool stale, std::string& why) {
    StoreCase c(~0u);
    const Raster& r = c.r;
    for (int k = 0; k < 7; k++) {
        c.add().picture = make_picture(r, uint32_t(2 * k + 1));
        if (k < 6)
            c.commit(k, k % 2);
    }
    SentFrame& f = c.source.sent[6];
    f.short_lines[y] = beats;
    f.delivered[size_t(y)] = 0;
    f.lines_sent = y;
    f.picture_whole = f.timing_ok = false;

    OutFrame out;
    out.index = 1;
    out.start = c.at(6, 1.5);
    for (int l = 0; l < r.va; l++)
        out.line_start.push_back(c.at(6, 1.5 + l));
    out.picture = f.picture;
    const Picture& previous = c.source.sent[5].picture;
    const Picture& tail = !stale ? *c.board.decoded(5, false) : y >= 4 ? f.picture : previous;
    int from = !stale ? y : y >= 4 ? y - 4 : r.va - 4 + y;
    for (int x = live_beats * r.ppc; x < r.ha; x++)
        out.picture.at(x, y) = tail.at(x, from);

    c.board.check(out);
    why = c.failures.count ? c.failures.first : "mode " + c.board.mode_string();
    return c.failures.count == 0 && c.board.mode_string() == "L";
}

std::string short_line_checks() {
    struct Case {
        const char* what;
        int line, beats, live_beats;
        bool stale, accepted;
    };
    const Case cases[] = {
        {"one beat short, its beat decoded", 13, 1, 63, false, true},
        {"one beat short, its beat from the stale slot", 13, 1, 63, true, false},
        {"half a line short, decoded from the cut", 31, 32, 32, false, true},
        {"half a line short, decoded from before the cut", 31, 32, 20, false, true},
        {"half a line short, the missing half from the stale slot", 31, 32, 32, true, false},
        {"half a line short, one beat shown live past the cut", 31, 32, 33, false, false},
        {"line 0 one beat short, its beat decoded", 0, 1, 63, false, true},
        {"line 0 one beat short, its beat from the stale slot", 0, 1, 63, true, false},
        {"five beats short, the whole line decoded", 7, 5, 0, false, true},
    };
    for (auto& k : cases) {
        std::string why;
        bool accepted = short_line_accepted(k.line, k.beats, k.live_beats, k.stale, why);
        if (accepted != k.accepted)
            return fmt("line %d %s: %s (%s)", k.line, k.what, accepted ? "accepted" : "rejected", why.c_str());
        if (!accepted && why.find("matches no expected picture") == std::string::npos)
            return fmt("line %d %s: rejected for another reason (%s)", k.line, k.what, why.c_str());
    }
    return "";
}

// the testbench's pattern against the model's, every selection on every raster
std::string pattern_checks(bool spoil) {
    for (int variant : {0, 1, 2})
        for (int p : {CLUSTER, HUD}) {
            int width = raster_for(p, variant).ha;
            for (int select = 0; select < 8; select++)
                for (uint32_t colour : {0x000000u, 0x123456u, 0xFFFFFFu})
                    for (int x = 0; x < width; x++) {
                        long mine = pattern_value(p, width, select, colour, x);
                        uint32_t model = spoil && select == 4 ? cdb::plain_bit_pixel(p, width, x)
                                                              : cdb::pattern_pixel(p, width, select, colour, x);
                        if ((mine < 0) != !cdb::pattern_on(select) || (mine >= 0 && uint32_t(mine) != model))
                            return fmt("%s width %d pattern %d colour %06x column %d: %06lx, the model gives %06x",
                                       panel_name(p), width, select, colour, x, mine, model);
                    }
        }
    // band widths of the interface: cluster 40, hud 26, ci 2 and 1
    if (pattern_value(CLUSTER, 1920, 4, 0, 40) != 0x400000 || pattern_value(CLUSTER, 1920, 4, 0, 41) != 0xBFFFFF ||
        pattern_value(HUD, 1280, 4, 0, 26) != 0x400000 || pattern_value(HUD, 64, 4, 0, 47) != 0xFFFFFE ||
        pattern_value(HUD, 64, 4, 0, 48) != 0)
        return "bit identification bands differ from their widths";
    return "";
}

// runs the march through the sram model's pins, a burst of commands back to back
// and three idle cycles between bursts, and reads as the engine compares
struct MarchRun {
    long errors = 0;
    int element = -1;
    uint32_t addr = 0, expect = 0, read = 0;
};

MarchRun march_on_pins(SramModel& m, bool bank_a, const std::vector<MarchModel::Op>& ops, Time& t) {
    struct Cycle {
        bool ce = false, we = false, drive = false;
        uint32_t addr = 0, data = 0;
        uint8_t bw_n = 0;
        int op = -1;
    };
    std::vector<Cycle> cycles;
    for (size_t k = 0; k < ops.size(); k++) {
        if (k > 0 && ops[k].burst != ops[k - 1].burst)
            cycles.resize(cycles.size() + 3);
        size_t c = cycles.size();
        cycles.resize(c + 1);
        cycles[c].ce = true;
        cycles[c].we = ops[k].write;
        cycles[c].addr = ops[k].addr;
        cycles[c].bw_n = ops[k].bw_n;
        cycles[c].op = int(k);
    }
    cycles.resize(cycles.size() + 4);
    for (size_t c = 0; c + 2 < cycles.size(); c++)
        if (cycles[c].op >= 0 && cycles[c].we) {
            cycles[c + 2].drive = true;
            cycles[c + 2].data = ops[size_t(cycles[c].op)].data;
        }
    uint32_t mask = bank_a ? 0x3FFFF : 0xFFFF;
    MarchRun run;
    Time period = 7650;
    SramPins p = enabled_pins();
    std::vector<uint32_t> bus(cycles.size());
    for (size_t n = 0; n < cycles.size(); n++) {
        const Cycle& s = cycles[n];
        Time mid = t + period / 2;
        m.fire(mid);
        p.ce_n = !s.ce;
        p.we_n = !(s.ce && s.we);
        p.addr = s.addr;
        p.bw_n = s.ce && s.we ? s.bw_n : 0;
        p.dq_en = s.drive ? 0xFFFF : 0;
        p.dq_out = uint16_t(s.data);
        p.dqp_en = s.drive && bank_a ? 3 : 0;
        p.dqp_out = uint8_t(s.data >> 16 & 3);
        p.clk = 0;
        m.observe(mid, p);
        Time capture = t + period - 100;
        while (m.next_time() <= capture)
            m.fire(m.next_time());
        bus[n] = (uint32_t(m.bus_parity(p.dqp_out, p.dqp_en)) << 16 | m.bus(p.dq_out, p.dq_en)) & mask;
        t += period;
        m.fire(t);
        p.clk = 1;
        m.observe(t, p);
        Time low = t + period / 4;
        m.fire(low);
        p.clk = 0;
        m.observe(low, p);
    }
    for (size_t c = 0; c + 2 < cycles.size(); c++) {
        if (cycles[c].op < 0 || cycles[c].we)
            continue;
        const auto& op = ops[size_t(cycles[c].op)];
        uint32_t read = bus[c + 2];
        if (read == op.data)
            continue;
        if (run.errors++ == 0) {
            run.element = op.element;
            run.addr = op.addr;
            run.expect = op.data;
            run.read = read;
        }
    }
    return run;
}

// the march prediction against the fault table of the specification, and against
// the same march run through the sram model's pins with the fault planted
std::string march_checks(bool spoil) {
    using F = SramFault;
    SramModel pins[2] = {SramModel("SRAM A", 21, 5), SramModel("SRAM B", 21, 6, false)};
    Time now[2] = {0, 0};
    for (int bank : {0, 1}) {
        bool a = bank == 0;
        uint32_t mask = a ? 0x3FFFF : 0xFFFF;
        auto initial = [&](uint32_t addr) { return pins[bank].word(addr) & mask; };
        MarchModel good(a, 10, F{}, initial);
        MarchPrediction g = good.run();
        if (!g.pass() || g.errors_min != 0)
            return fmt("bank %c good march predicts %ld errors", 'A' + bank, g.errors_max);
        std::vector<F> all;
        for (const char* cls : {"addr", "data", "control", "bw", "hold"})
            for (auto& f : fault_list(a, cls))
                all.push_back(f);
        if (all.size() != (a ? 123u : 113u))
            return fmt("bank %c has %zu faults in its classes", 'A' + bank, all.size());
        for (auto f : all) {
            if (spoil && f.kind == F::DATA0 && f.line == 3)
                f.kind = F::NONE;
            MarchModel model(a, 10, f, initial);
            MarchPrediction pr = model.run();
            std::string name = fmt("bank %c %s", 'A' + bank, f.name().c_str());
            if (pr.errors_min == 0 || pr.first.empty())
                return name + " passes the march";
            const auto& first = pr.first.back();
            uint32_t bit = 1u << f.line;
            bool ok = true;
            switch (f.kind) {
            case F::ADDR0:
            case F::ADDR1:
                ok = f.line < 10 ? first.element == 1 && first.addr == 0 && first.read == bit
                                 : first.element == 7 && first.addr == 0 && first.read == uint32_t(f.line + 1);
                break;
            case F::DATA0:
            case F::DATA1:
                // L(a) has bits 10 and up clear below N = 1,024
                ok = (first.expect ^ first.read) == bit &&
                     first.element == (f.line >= 10 && f.kind == F::DATA0 ? 2 : 1);
                break;
            case F::HOLD:
                ok = first.element == 1 && first.addr == 0 && first.read == 1;
                break;
            case F::CE_HIGH:
            case F::WE_HIGH:
            case F::BW_HIGH:
                ok = first.element == 1 || first.element == 2;
                break;
            case F::WE_LOW:
                ok = first.element == 1;
                break;
            case F::BW_LOW:
                ok = first.element == 8 && first.read == 0x3FFFF;
                break;
            default:
                break;
            }
            if (!ok)
                return fmt("%s first failure E%d at %06x, expected %05x, read %05x", name.c_str(), first.element,
                           first.addr, first.expect, first.read);

            // the same fault at the model's pins
            pins[bank].plant(f);
            MarchModel again(a, 10, f, initial);
            MarchPrediction at_pins = again.run();
            MarchRun run = march_on_pins(pins[bank], a, again.operations(), now[bank]);
            pins[bank].clear_fault();
            bool listed = false;
            for (auto& x : at_pins.first)
                listed = listed || (x.element == run.element && x.addr == run.addr && x.expect == run.expect &&
                                    (!x.read_known || x.read == run.read));
            if (run.errors < at_pins.errors_min || run.errors > at_pins.errors_max || !listed)
                return fmt("%s at the pins: %ld errors, first E%d at %06x, expected %05x, read %05x; predicted %ld to "
                           "%ld, first E%d at %06x read %05x", name.c_str(), run.errors, run.element, run.addr,
                           run.expect, run.read, at_pins.errors_min, at_pins.errors_max, at_pins.first[0].element,
                           at_pins.first[0].addr, at_pins.first[0].read);
            if (pins[bank].violations || pins[bank].contentions)
                return fmt("%s at the pins: %d violations and %d contentions, %s", name.c_str(), pins[bank].violations,
                           pins[bank].contentions, pins[bank].messages.empty() ? "" : pins[bank].messages[0].c_str());
        }
        MarchRun clean = march_on_pins(pins[bank], a, good.operations(), now[bank]);
        if (clean.errors)
            return fmt("bank %c good march at the pins: %ld errors", 'A' + bank, clean.errors);
    }
    return "";
}

}

// the stored buffers of each raster against the bank controller's map
// (mem_bank: CL_BUF = 2 x lines x record, HUD_BASE = 2 x CL_BUF); --spoil
// gives the HUD its own geometry for the cluster's part, as a wrong map would
static std::string buffer_map_checks(bool spoil) {
    struct Want { int variant; uint32_t cl_buf, hud_base, hud_buf; };
    const Want wants[] = {{0, 347040, 694080, 154080}, {1, 1088, 2176, 544}};
    for (const Want& w : wants) {
        Raster cl = raster_for(CLUSTER, w.variant), hud = raster_for(HUD, w.variant);
        int widths[2] = {cl.slice_width, hud.slice_width};
        int lines[2] = {cl.va, hud.va};
        if (spoil) {
            widths[CLUSTER] = hud.slice_width;
            lines[CLUSTER] = hud.va;
        }
        Region c1 = stored_region(CLUSTER, 1, widths, lines, 0, 0);
        Region h0 = stored_region(HUD, 0, widths, lines, 0, 0);
        Region h1 = stored_region(HUD, 1, widths, lines, 0, 0);
        if (c1.base != w.cl_buf || c1.words != w.cl_buf || h0.base != w.hud_base || h0.words != w.hud_buf
            || h1.base != w.hud_base + w.hud_buf)
            return fmt("%s raster: cluster buffer 1 at %u (%u words), HUD buffers at %u and %u (%u words); "
                       "the bank controller has %u, %u and %u", raster_name(w.variant), c1.base, c1.words, h0.base,
                       h1.base, h0.words, w.cl_buf, w.hud_base, w.hud_buf);
    }
    return "";
}

int main(int argc, char** argv) {
    bool spoil = argc > 1 && std::strcmp(argv[1], "--spoil") == 0;
    // switch one rule of the commit prediction off, to see its case fail
    if (argc > 2 && std::strcmp(argv[1], "--without") == 0) {
        const char* names[] = {"verdict", "latched", "reset", "window", "limp", "sticky", "test"};
        for (int k = 0; k < 7; k++)
            if (std::strcmp(argv[2], names[k]) == 0)
                store_rules &= ~(1u << k);
        if (store_rules == ~0u) {
            std::printf("FAIL unknown rule %s\n", argv[2]);
            return 1;
        }
    }
    auto run = [&](const char* name, std::function<std::string()> f) {
        std::string e = f();
        result(name, e.empty(), e);
    };
    run("crc reference values", crc_reference);
    run("lvds loopback cluster", [&] { return loopback(CLUSTER, false, spoil); });
    run("lvds loopback hud", [&] { return loopback(HUD, false, spoil); });
    run("lvds loopback with clock stop", [&] { return loopback(CLUSTER, true, false); });
    run("record-line pattern vectors", [&] { return pattern_vectors(spoil); });
    run("lvds loopback cluster lane swap and reversal", [&] { return loopback(CLUSTER, false, false, true); });
    run("lvds loopback hud lane swap and reversal", [&] { return loopback(HUD, false, false, true); });
    run("sram model turns and hold", sram_checks);
    run("spi master mode 0", spi_checks);
    run("codec model round trip", codec_checks);
    run("overlay blend", overlay_checks);
    run("overlay render cut short", truncated_checks);
    run("store prediction commits", store_commits);
    run("store prediction verdict", store_verdict);
    run("store prediction latched buffer", store_latched);
    run("store prediction windows", store_window);
    run("store prediction resets", store_resets);
    run("store prediction limp-home", store_limp);
    run("limp-home stream format", [&] { return limp_stream_checks(spoil); });
    run("store prediction board test", store_test);
    run("short line shown live", short_line_checks);
    run("test pattern against the model", [&] { return pattern_checks(spoil); });
    run("board test march and sram faults", [&] { return march_checks(spoil); });
    run("stored buffer map", [&] { return buffer_map_checks(spoil); });
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
