#pragma once

#include "common.h"
#include <map>
#include <queue>

namespace tb {

// vesa 24-bit mapping, lane bits 6 to 0
inline std::array<uint8_t, 4> lanes_from_pixel(uint32_t rgb, bool de, bool hs, bool vs) {
    auto bit = [&](int channel, int b) { return (rgb >> (16 - 8 * channel + b)) & 1; };
    const int R = 0, G = 1, B = 2;
    std::array<uint8_t, 4> l{};
    l[0] = uint8_t(bit(G, 0) << 6 | bit(R, 5) << 5 | bit(R, 4) << 4 | bit(R, 3) << 3 | bit(R, 2) << 2 |
                   bit(R, 1) << 1 | bit(R, 0));
    l[1] = uint8_t(bit(B, 1) << 6 | bit(B, 0) << 5 | bit(G, 5) << 4 | bit(G, 4) << 3 | bit(G, 3) << 2 |
                   bit(G, 2) << 1 | bit(G, 1));
    l[2] = uint8_t(unsigned(de) << 6 | unsigned(vs) << 5 | unsigned(hs) << 4 | bit(B, 5) << 3 |
                   bit(B, 4) << 2 | bit(B, 3) << 1 | bit(B, 2));
    l[3] = uint8_t(bit(B, 7) << 5 | bit(B, 6) << 4 | bit(G, 7) << 3 | bit(G, 6) << 2 | bit(R, 7) << 1 |
                   bit(R, 6));
    return l;
}

struct Beat {
    uint32_t rgb = 0;
    bool de = false, hs = false, vs = false;
};

inline Beat pixel_from_lanes(const std::array<uint8_t, 4>& l) {
    auto b = [&](int lane, int k) { return uint32_t((l[lane] >> k) & 1); };
    uint32_t r = b(0, 0) | b(0, 1) << 1 | b(0, 2) << 2 | b(0, 3) << 3 | b(0, 4) << 4 | b(0, 5) << 5 |
                 b(3, 0) << 6 | b(3, 1) << 7;
    uint32_t g = b(0, 6) | b(1, 0) << 1 | b(1, 1) << 2 | b(1, 2) << 3 | b(1, 3) << 4 | b(1, 4) << 5 |
                 b(3, 2) << 6 | b(3, 3) << 7;
    uint32_t bl = b(1, 5) | b(1, 6) << 1 | b(2, 0) << 2 | b(2, 1) << 3 | b(2, 2) << 4 | b(2, 3) << 5 |
                  b(3, 4) << 6 | b(3, 5) << 7;
    Beat beat;
    beat.rgb = r << 16 | g << 8 | bl;
    beat.hs = b(2, 4);
    beat.vs = b(2, 5);
    beat.de = b(2, 6);
    return beat;
}

constexpr uint8_t CLOCK_PATTERN = 0x63;  // 1100011

// skew budget of a data lane in ns, from the receiver chapter's Skew budget. lanes 0 and 1 of
// cluster link a and the hud are set against the middle of lanes 2 and 3, lanes 2 and 3
// there against their own middle, and link b lanes against the link b clock lane. link b
// lanes 2 and 3 have no figure of their own, and they keep the quarter bit that the fast
// training has met
inline double skew_budget_ns(int panel, int link, int lane) {
    if (panel == 1)
        return lane < 2 ? 2.45 : 1.45;
    if (link == 0)
        return lane < 2 ? 2.30 : 1.29;
    return lane < 2 ? 0.78 : 0.76;
}

// reach of the seeded draw: the figures that the fast training alone meets (0.8 ns on
// cluster link a, 1.25 ns on the hud, link b as its budget), so that a scenario's frames
// are good from alignment on. the budget corners, where lanes 0 and 1 need the first
// sweep, are set by the receiver scenarios with lane_skew
inline double skew_draw_ns(int panel, int link, int lane) {
    if (link == 1)
        return skew_budget_ns(panel, link, lane);
    return panel == 1 ? 1.25 : 0.80;
}

// offset of a lane 0 or 1 from the fast training's sampling point within which it reads
// clean bits, from the half bit less the aperture of the IDDR71B model (100 ps either side),
// the edge jitter of the data lane and of the pll or clock lane (each its peak, 3 sigma),
// and the placement error of the fast training, one search step plus one peak jitter
// (Verification chapter, Judged frames)
inline double fast_training_clean_ps(int link, double bit_ps, double jitter_peak_ps) {
    double step = link == 1 ? 8 * 25.0 : bit_ps / 16;
    return bit_ps / 2 - 100 - 4 * jitter_peak_ps - step;
}

// a wiring fault on lanes 0 and 1 of one link, from a frame on
struct LaneFault {
    int from_frame = -1;
    int map[4] = {0, 1, 2, 3};  // pin lane n carries source lane map[n]
    uint8_t reversed = 0;       // lanes whose seven bits go out last bit first
    bool active(int frame) const { return from_frame >= 0 && frame >= from_frame; }
};

// slow drift of one lane, a fixed step at every frame start
struct LaneDrift {
    int link = 0, lane = 0;
    double step_ps = 0;
    int from_frame = 0, to_frame = 0;
};

struct LinkPins {
    uint8_t clk = 0;
    uint8_t data = 0;
};

// per-frame faults of the source
struct FrameControl {
    bool crc_bad = false;
    bool record_bad = false;
    bool has_counter = false;
    uint32_t counter = 0;
    std::map<int, int> short_lines;  // picture line, beats cut from its end
    int drop_line = -1, drop_count = 0;
};

struct LinkStop {
    int frame = 0, line = 0, beat = 0;
    Time duration = 0;
    bool clock = true;  // false: video stops, clock runs
    bool done = false;
};

// what the source sent, for the scoreboard
struct SentFrame {
    int index = 0;
    uint32_t counter = 0;
    Picture picture;
    Time line_start[1200] = {};
    Time start = 0;          // first bit of line 0 at the pins
    Time record_end = -1;    // end of the record line, -1 when never sent
    bool picture_whole = false;
    bool record_valid = false;
    bool crc_ok = false;
    bool timing_ok = false;
    bool after_restart = false;
    int lines_sent = 0;      // picture lines delivered whole, in order from line 0
    std::vector<char> delivered;  // per picture line, sent whole
    std::map<int, int> short_lines;
};

class PanelSource {
public:
    PanelSource(int panel, const Raster& r, uint64_t seed)
        : panel_(panel), raster_(r), rng_(seed * 31 + uint64_t(panel) + 5) {
        links_ = r.ppc == 2 ? 2 : 1;
        bit_ps_ = 1e6 / (r.link_mhz * 7.0);
        for (int link = 0; link < links_; link++)
            pattern_[link] = pattern_words(link == 1 ? PATTERN_SEED_B : PATTERN_SEED_A, r.beats() - 8 / r.ppc);
        set_skew(skew_fraction_);
    }

    // settings, applied before start
    void set_ppm(double base, double drift_amplitude, double drift_period_us) {
        base_ppm_ = base;
        drift_ppm_ = drift_amplitude;
        drift_period_ps_ = drift_period_us * 1e6;
    }
    // every data lane within fraction x its budget of its reference, link b a further 0.3
    // bit late. on link a and the hud the middle of lanes 2 and 3 lies within a quarter bit
    // of the clock lane, where the pll phase takes it up
    void set_skew(double fraction) {
        skew_fraction_ = fraction;
        auto draw = [&](int link, int lane) {
            return (rng_.uniform() * 2 - 1) * fraction * skew_draw_ns(panel_, link, lane) * 1000;
        };
        for (int link = 0; link < links_; link++) {
            double clock = link == 1 ? 0.3 * bit_ps_ : 0.0;
            skew_ps_[link][4] = clock;
            if (link == 1) {
                for (int lane = 0; lane < 4; lane++)
                    skew_ps_[link][lane] = clock + draw(link, lane);
                continue;
            }
            double middle = clock + (rng_.uniform() * 2 - 1) * 0.25 * bit_ps_;
            double half = draw(link, 2);
            skew_ps_[link][2] = middle + half;
            skew_ps_[link][3] = middle - half;
            for (int lane = 0; lane < 2; lane++)
                skew_ps_[link][lane] = middle + draw(link, lane);
        }
    }
    // one lane against the reference of its budget, lanes 2 and 3 of link a and the hud against
    // their clock lane, and the link b clock lane against link a, taking its data lanes along.
    // applied at the start, so the order of the settings does not matter
    void set_lane_skew(int link, int lane, double ps) { lane_skews_.push_back({link, lane, ps}); }
    void add_drift(const LaneDrift& d) { drifts_.push_back(d); }
    LaneFault& lane_fault(int link) { return lane_faults_[link]; }
    void set_beyond_budget(int from_frame) { beyond_budget_from_ = from_frame; }
    int links() const { return links_; }
    void set_jitter(double sigma_ps) { jitter_ps_ = sigma_ps; }
    void set_counter_repeat(int repeat) { counter_repeat_ = repeat; }
    FrameControl& control(int frame) { return controls_[frame]; }
    void add_stop(const LinkStop& s) { stops_.push_back(s); }
    void start(Time t) {
        auto apply = [&](auto pick) {
            for (auto& k : lane_skews_) {
                if (!pick(k.link, k.lane))
                    continue;
                if (k.lane == 4) {
                    double shift = k.ps - skew_ps_[k.link][4];
                    for (int lane = 0; lane < 5; lane++)
                        skew_ps_[k.link][lane] += shift;
                    continue;
                }
                double reference = skew_ps_[k.link][4];
                if (k.link == 0 && k.lane < 2)
                    reference = (skew_ps_[0][2] + skew_ps_[0][3]) / 2;
                skew_ps_[k.link][k.lane] = reference + k.ps;
            }
        };
        apply([](int, int lane) { return lane == 4; });
        apply([](int link, int lane) { return lane < 4 && (link == 1 || lane > 1); });
        apply([](int link, int lane) { return link == 0 && lane < 2; });
        std::copy(&skew_ps_[0][0], &skew_ps_[0][0] + 10, &start_skew_ps_[0][0]);
        enabled_ = true;
        bit_time_ = double(t);
        begin_frame(true);
    }

    Time next_time() {
        if (!enabled_)
            return INT64_MAX;
        fill();
        return events_.empty() ? INT64_MAX : events_.top().time;
    }

    // apply every event at time t
    void fire(Time t) {
        while (!events_.empty() && events_.top().time <= t) {
            Event e = events_.top();
            events_.pop();
            LinkPins& p = pins[e.link];
            if (e.lane == 4)
                p.clk = e.value;
            else
                p.data = uint8_t((p.data & ~(1 << e.lane)) | (e.value << e.lane));
        }
    }

    LinkPins pins[2];
    std::vector<SentFrame> sent;
    std::vector<std::pair<Time, bool>> stop_log;  // time, clock stopped
    int frame_index() const { return frame_; }
    int line_index() const { return line_; }

    // lane skews in bits against the link a clock lane, data 0 to 3 then the clock
    std::string skews() const {
        std::string out;
        for (int link = 0; link < links_; link++) {
            out += link ? " link B" : " link A";
            for (int lane = 0; lane < 5; lane++)
                out += fmt(" %+.2f", skew_ps_[link][lane] / bit_ps_);
        }
        return out;
    }

    // data lanes 0 to 3 in ns from the reference of their budget, with the budget
    std::string reference_offsets() const {
        std::string out;
        for (int link = 0; link < links_; link++) {
            out += link ? " link B" : " link A";
            double middle = (skew_ps_[link][2] + skew_ps_[link][3]) / 2;
            for (int lane = 0; lane < 4; lane++) {
                double reference = link == 1 ? skew_ps_[link][4] : middle;
                out += fmt(" %+.2f/%.2f", (skew_ps_[link][lane] - reference) / 1000, skew_budget_ns(panel_, link, lane));
            }
        }
        return out;
    }

    // largest offset of a lane 0 or 1 from its fast-training sampling point, the middle of
    // lanes 2 and 3 on link a and the hud and the clock lane on link b. the point is set once
    // at alignment, so a drifting lane is taken against its reference at every other frame
    double fast_training_offset_ps(int link, int lane) const {
        int frames = 1;
        for (auto& d : drifts_)
            frames = std::max(frames, d.to_frame + 1);
        auto at = [&](int frame, int l) {
            double v = start_skew_ps_[link][l];
            for (auto& d : drifts_)
                if (d.link == link && d.lane == l)
                    v += d.step_ps * std::max(0, std::min(frame - d.from_frame + 1, d.to_frame - d.from_frame));
            return v;
        };
        double worst = 0;
        for (int f = 0; f < frames; f++)
            for (int g = 0; g < frames; g++) {
                double reference = link == 1 ? at(g, 4) : (at(g, 2) + at(g, 3)) / 2;
                worst = std::max(worst, std::fabs(at(f, lane) - reference));
            }
        return worst;
    }

    // every lane 0 and 1 reads clean bits at the fast training's sampling point, so frames can
    // be judged from alignment rather than from the end of the first sweep
    bool clean_at_fast_training(std::string& why) const {
        bool clean = true;
        why.clear();
        for (int link = 0; link < links_; link++) {
            double limit = fast_training_clean_ps(link, bit_ps_, 3 * jitter_ps_);
            for (int lane = 0; lane < 2; lane++) {
                double offset = fast_training_offset_ps(link, lane);
                bool ok = offset <= limit && lane_faults_[link].from_frame < 0 && beyond_budget_from_ < 0;
                clean = clean && ok;
                why += fmt("%s link %c lane %d %.2f/%.2f%s", why.empty() ? "" : ",", 'A' + link, lane, offset / 1000,
                           limit / 1000, ok ? "" : " (beyond)");
            }
        }
        return clean;
    }

private:
    struct Event {
        Time time;
        uint8_t link, lane, value;
        bool operator<(const Event& o) const { return time > o.time; }
    };

    double ppm_at(double t) const {
        double v = base_ppm_;
        if (drift_period_ps_ > 0)
            v += drift_ppm_ * std::sin(6.283185307179586 * t / drift_period_ps_ + 0.7 * panel_);
        return v;
    }

    void begin_frame(bool restart) {
        frame_++;
        line_ = 0;
        beat_ = 0;
        SentFrame f;
        f.index = frame_;
        uint32_t counter = uint32_t(frame_ / counter_repeat_ + 1);
        auto it = controls_.find(frame_);
        ctl_ = it == controls_.end() ? FrameControl{} : it->second;
        if (ctl_.has_counter)
            counter = ctl_.counter;
        f.counter = counter;
        f.picture = make_picture(raster_, uint32_t(frame_ * 2 + panel_ * 1000 + 1));
        wire_picture_ = f.picture;
        f.after_restart = restart;
        f.delivered.assign(size_t(raster_.va), 0);
        f.short_lines = ctl_.short_lines;
        f.crc_ok = !ctl_.crc_bad;
        f.record_valid = !ctl_.record_bad;
        uint32_t crc = picture_crc32(f.picture);
        if (ctl_.crc_bad)
            crc ^= 0x00010000u;
        record_ = make_record(counter, crc);
        if (ctl_.record_bad)
            record_[13] ^= 0x01;
        for (int link = 0; link < links_; link++)
            if (lane_faults_[link].active(frame_)) {
                seen_through_fault(f);
                break;
            }
        if (beyond_budget_from_ >= 0 && frame_ >= beyond_budget_from_)
            f.crc_ok = false;
        sent.push_back(std::move(f));
        for (auto& d : drifts_)
            if (frame_ >= d.from_frame && frame_ < d.to_frame)
                skew_ps_[d.link][d.lane] += d.step_ps;
    }

    // the picture and record as a receiver reads them through a lane fault
    uint32_t seen_colour(int link, uint32_t rgb) const {
        auto l = fault_lanes(link, lanes_from_pixel(rgb, true, false, false));
        return pixel_from_lanes(l).rgb;
    }
    std::array<uint8_t, 4> fault_lanes(int link, const std::array<uint8_t, 4>& l) const {
        const LaneFault& fault = lane_faults_[link];
        if (!fault.active(frame_))
            return l;
        std::array<uint8_t, 4> out{};
        for (int lane = 0; lane < 4; lane++) {
            uint8_t v = l[size_t(fault.map[lane])];
            if (fault.reversed >> lane & 1) {
                uint8_t r = 0;
                for (int k = 0; k < 7; k++)
                    r = uint8_t(r | ((v >> k) & 1) << (6 - k));
                v = r;
            }
            out[size_t(lane)] = v;
        }
        return out;
    }
    void seen_through_fault(SentFrame& f) {
        for (int y = 0; y < raster_.va; y++)
            for (int x = 0; x < raster_.ha; x++)
                f.picture.at(x, y) = seen_colour(x % links_, f.picture.at(x, y));
        std::array<uint8_t, 15> seen{};
        for (int x = 0; x < 5; x++) {
            uint32_t c = seen_colour(x % links_, uint32_t(record_[3 * x] << 16 | record_[3 * x + 1] << 8 | record_[3 * x + 2]));
            seen[3 * x] = uint8_t(c >> 16);
            seen[3 * x + 1] = uint8_t(c >> 8);
            seen[3 * x + 2] = uint8_t(c);
        }
        uint32_t sync = 0, counter = 0, crc = 0;
        for (int i = 0; i < 4; i++) {
            sync = sync << 8 | seen[size_t(i)];
            counter = counter << 8 | seen[size_t(4 + i)];
            crc = crc << 8 | seen[size_t(8 + i)];
        }
        uint16_t c16 = 0xFFFF;
        for (int i = 0; i < 12; i++)
            c16 = crc16_byte(c16, seen[size_t(i)]);
        f.record_valid = sync == 0x5A3CC3A5u && c16 == uint16_t(seen[12] << 8 | seen[13]);
        f.counter = counter;
        f.crc_ok = crc == picture_crc32(f.picture);
    }

    // one beat of the raster, and advance the position
    void next_beat(std::array<Beat, 2>& out) {
        const Raster& r = raster_;
        int bt = r.beats_total();
        SentFrame& f = sent.back();
        bool dropped = ctl_.drop_line >= 0 && line_ >= ctl_.drop_line && line_ < ctl_.drop_line + ctl_.drop_count;
        auto cut = ctl_.short_lines.find(line_);
        int width = r.beats() - (cut == ctl_.short_lines.end() ? 0 : cut->second);
        for (int k = 0; k < links_; k++) {
            int x = beat_ * r.ppc + k;
            Beat b;
            if (video_stopped_) {
                out[k] = b;
                continue;
            }
            bool active_line = line_ <= r.va && !dropped;
            b.de = active_line && beat_ < width;
            b.hs = x >= r.ha + r.hs_start && x < r.ha + r.hs_start + 32;
            b.vs = line_ >= r.va + 3 && line_ <= r.va + 5;
            if (b.de && line_ < r.va)
                b.rgb = wire_picture_.at(x, line_);
            else if (b.de && line_ == r.va)
                b.rgb = record_line_colour(record_, pattern_[k], r.ppc, k, beat_);
            out[k] = b;
        }
        if (beat_ == 0 && !video_stopped_) {
            f.line_start[line_] = Time(bit_time_);
            if (line_ == 0)
                f.start = Time(bit_time_);
        }
        beat_++;
        if (beat_ == bt) {
            beat_ = 0;
            if (!video_stopped_) {
                if (line_ < r.va && !dropped && !ctl_.short_lines.count(line_)) {
                    f.delivered[size_t(line_)] = 1;
                    if (f.lines_sent == line_)
                        f.lines_sent = line_ + 1;
                }
                if (line_ == r.va) {
                    f.record_end = Time(bit_time_ + 7 * bit_ps_);
                    f.picture_whole = f.lines_sent == r.va;
                    f.timing_ok = f.picture_whole && ctl_.drop_line < 0 && ctl_.short_lines.empty();
                }
            }
            line_++;
            if (line_ == r.vt)
                begin_frame(false);
        }
    }

    void check_stops() {
        for (auto& s : stops_) {
            if (s.done || s.frame != frame_ || s.line != line_ || s.beat != beat_)
                continue;
            s.done = true;
            stop_log.push_back({Time(bit_time_), s.clock});
            if (s.clock) {
                // all lanes low for the stop, then a new frame at line 0
                for (int link = 0; link < links_; link++)
                    for (int lane = 0; lane < 5; lane++)
                        push(Time(bit_time_ + skew_ps_[link][lane]), link, lane, 0);
                bit_time_ += double(s.duration);
                begin_frame(true);
            } else {
                video_stopped_ = true;
                video_stop_until_ = Time(bit_time_) + s.duration;
            }
        }
    }

    void push(Time t, int link, int lane, int value) {
        uint8_t& last = last_value_[link][lane];
        if (last == value)
            return;
        last = uint8_t(value);
        events_.push(Event{t, uint8_t(link), uint8_t(lane), uint8_t(value)});
    }

    void fill() {
        while (events_.empty() || events_.top().time + Time(3 * bit_ps_) > Time(bit_time_)) {
            check_stops();
            if (video_stopped_ && line_ == 0 && beat_ == 0) {
                sent.back().after_restart = true;
                if (Time(bit_time_) >= video_stop_until_)
                    video_stopped_ = false;
            }
            std::array<Beat, 2> beats;
            next_beat(beats);
            for (int link = 0; link < links_; link++) {
                auto l = fault_lanes(link, lanes_from_pixel(beats[link].rgb, beats[link].de, beats[link].hs, beats[link].vs));
                for (int k = 0; k < 7; k++) {
                    double tb = bit_time_ + k * bit_ps_;
                    for (int lane = 0; lane < 5; lane++) {
                        int v = lane == 4 ? (CLOCK_PATTERN >> (6 - k)) & 1 : (l[lane] >> (6 - k)) & 1;
                        double j = 0;
                        if (jitter_ps_ > 0) {
                            j = rng_.gauss() * jitter_ps_;
                            j = std::max(-3 * jitter_ps_, std::min(3 * jitter_ps_, j));
                        }
                        push(Time(tb + skew_ps_[link][lane] + j), link, lane, v);
                    }
                }
            }
            double ppm = ppm_at(bit_time_);
            bit_time_ += 7 * bit_ps_ * (1.0 - ppm * 1e-6);
        }
    }

    int panel_;
    Raster raster_;
    Rng rng_;
    int links_;
    double bit_ps_;
    double skew_ps_[2][5] = {};
    double start_skew_ps_[2][5] = {};
    double skew_fraction_ = 1.0;
    std::vector<uint32_t> pattern_[2];
    Picture wire_picture_;  // as sent, before a lane fault
    LaneFault lane_faults_[2];
    std::vector<LaneDrift> drifts_;
    struct LaneSkew {
        int link, lane;
        double ps;
    };
    std::vector<LaneSkew> lane_skews_;
    int beyond_budget_from_ = -1;
    double jitter_ps_ = 15;
    double base_ppm_ = 0, drift_ppm_ = 0, drift_period_ps_ = 0;
    int counter_repeat_ = 1;
    std::map<int, FrameControl> controls_;
    std::vector<LinkStop> stops_;
    bool enabled_ = false;
    double bit_time_ = 0;
    int frame_ = -1, line_ = 0, beat_ = 0;
    FrameControl ctl_;
    std::array<uint8_t, 15> record_{};
    bool video_stopped_ = false;
    Time video_stop_until_ = 0;
    uint8_t last_value_[2][5] = {};
    std::priority_queue<Event> events_;
};

}
