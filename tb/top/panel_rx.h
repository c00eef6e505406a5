#pragma once

#include "lvds.h"

namespace tb {

// one output frame as seen at the pins
struct OutFrame {
    int index = 0;
    Time start = 0;              // line 0, first beat
    Time boundary = -1;          // start of line VA+7
    Time vs_rise = -1;           // first VSYNC beat after the active lines
    std::vector<Time> line_start;
    Picture picture;
    int lines_seen = 0;
    long beats_total = 0;        // line 0 to the next line 0
    int vt_lines = 0;
    std::vector<std::string> errors;
};

// deserializer of one output link
class LinkDeserializer {
public:
    explicit LinkDeserializer(double bit_ps) : nominal_bit_ps_(bit_ps) {}

    struct Word {
        Time start;
        std::array<uint8_t, 4> lanes;
        uint8_t clock;
    };

    // called after every evaluation
    void sample(Time t, const LinkPins& p) {
        uint8_t v = uint8_t((p.data & 15) | (p.clk & 1) << 4);
        if (!history_.empty() && history_.back().second == v)
            return;
        bool falling = !history_.empty() && (history_.back().second & 16) && !(v & 16);
        history_.push_back({t, v});
        if (falling) {
            if (last_fall_ >= 0)
                decode(t);
            last_fall_ = t;
        }
        while (history_.size() > 2 && history_[1].first < t - Time(30 * nominal_bit_ps_))
            history_.pop_front();
    }

    std::deque<Word> words;
    int clock_errors = 0;

private:
    uint8_t value_at(Time t) const {
        uint8_t v = 0;
        for (auto& h : history_) {
            if (h.first > t)
                break;
            v = h.second;
        }
        return v;
    }

    void decode(Time fall) {
        double bit = double(fall - last_fall_) / 7.0;
        if (bit < 0.8 * nominal_bit_ps_ || bit > 1.2 * nominal_bit_ps_)
            return;  // clock stopped or restarted, no word
        double start = double(last_fall_) - 2 * bit;
        Word w;
        w.start = Time(start);
        w.lanes = {};
        w.clock = 0;
        for (int k = 6; k >= 0; k--) {
            uint8_t v = value_at(Time(start + (6 - k + 0.5) * bit));
            for (int lane = 0; lane < 4; lane++)
                w.lanes[lane] |= uint8_t(((v >> lane) & 1) << k);
            w.clock |= uint8_t(((v >> 4) & 1) << k);
        }
        if (w.clock != CLOCK_PATTERN)
            clock_errors++;
        words.push_back(w);
    }

    double nominal_bit_ps_;
    Time last_fall_ = -1;
    std::deque<std::pair<Time, uint8_t>> history_;
};

// rebuilds output frames of one panel
class PanelReceiver {
public:
    PanelReceiver(int panel, const Raster& r)
        : panel_(panel), raster_(r), link_a_(1e6 / (r.link_mhz * 7.0)), link_b_(1e6 / (r.link_mhz * 7.0)) {}

    void sample(Time t, const LinkPins& a, const LinkPins& b) {
        link_a_.sample(t, a);
        if (raster_.ppc == 2)
            link_b_.sample(t, b);
        pair_words();
    }

    std::deque<OutFrame> done;
    long words_seen = 0;
    Time boundary_seen = -1;  // start of the latest line VA+7
    Time open_start() const { return frame_open_ ? current_.start : -1; }
    // start of line y of the frame in progress, -1 before it
    Time open_line(int y) const {
        return frame_open_ && y < int(current_.line_start.size()) ? current_.line_start[size_t(y)] : -1;
    }
    int clock_errors() const { return link_a_.clock_errors + link_b_.clock_errors; }
    std::vector<std::string> stream_errors;

private:
    void pair_words() {
        while (!link_a_.words.empty()) {
            auto wa = link_a_.words.front();
            std::array<Beat, 2> beats{};
            beats[0] = pixel_from_lanes(wa.lanes);
            if (raster_.ppc == 2) {
                double bit = 1e6 / (raster_.link_mhz * 7.0);
                // drop link b words that have no partner
                while (!link_b_.words.empty() && link_b_.words.front().start < wa.start - Time(3.5 * bit)) {
                    link_b_.words.pop_front();
                    if (stream_errors.size() < 10)
                        stream_errors.push_back("link B word without a link A partner");
                }
                if (link_b_.words.empty()) {
                    if (link_a_.words.size() < 4)
                        return;  // partner not yet decoded
                    link_a_.words.pop_front();
                    beats[1] = Beat{};
                    if (stream_errors.size() < 10)
                        stream_errors.push_back("link A word without a link B partner");
                    beat(wa.start, beats);
                    continue;
                }
                auto wb = link_b_.words.front();
                link_b_.words.pop_front();
                beats[1] = pixel_from_lanes(wb.lanes);
                if (beats[0].de != beats[1].de && stream_errors.size() < 10)
                    stream_errors.push_back("DE differs between links A and B");
            }
            link_a_.words.pop_front();
            beat(wa.start, beats);
        }
    }

    void close_frame(long now) {
        if (!frame_open_)
            return;
        OutFrame& f = current_;
        const Raster& r = raster_;
        f.beats_total = now - frame_start_beat_;
        int bt = r.beats_total();
        f.vt_lines = int((f.beats_total + bt - 1) / bt);
        if (f.lines_seen != r.va)
            f.errors.push_back(fmt("%d picture lines instead of %d", f.lines_seen, r.va));
        if (f.vt_lines < r.vt_min || f.vt_lines > r.vt_max)
            f.errors.push_back(fmt("vertical total %d lines outside %d to %d", f.vt_lines, r.vt_min, r.vt_max));
        int short_lines = 0;
        for (size_t k = 1; k < hs_rise_.size(); k++) {
            long period = hs_rise_[k] - hs_rise_[k - 1];
            if (period == bt)
                continue;
            if (period < bt)
                short_lines++;
            else
                f.errors.push_back(fmt("line of %ld pixels after line %zu", period * r.ppc, k - 1));
        }
        if (short_lines > 1)
            f.errors.push_back(fmt("%d short blanking lines", short_lines));
        if (!vs_seen_)
            f.errors.push_back("no VSYNC pulse");
        done.push_back(std::move(current_));
        frame_open_ = false;
    }

    void beat(Time t, const std::array<Beat, 2>& b) {
        const Raster& r = raster_;
        long n = words_seen++;
        int bt = r.beats_total();
        bool de = b[0].de;
        bool hs = b[0].hs;
        bool vs = b[0].vs;

        if (de && !prev_de_) {
            bool new_frame = !frame_open_ || n - last_de_end_ > bt;
            if (new_frame) {
                close_frame(n);
                frame_open_ = true;
                current_ = OutFrame{};
                current_.index = frames_++;
                current_.start = t;
                current_.picture.resize(r.ha, r.va);
                frame_start_beat_ = n;
                if (hs_rise_.size() > 1)
                    hs_rise_.erase(hs_rise_.begin(), hs_rise_.end() - 1);
                vs_seen_ = false;
            } else if (current_.lines_seen > 0 && n - last_de_start_ != bt) {
                current_.errors.push_back(
                    fmt("line %d starts %ld pixels after the previous one", current_.lines_seen, (n - last_de_start_) * r.ppc));
            }
            last_de_start_ = n;
            line_ = current_.lines_seen++;
            current_.line_start.push_back(t);
            x_ = 0;
        }
        if (de && frame_open_) {
            if (line_ < r.va) {
                for (int k = 0; k < r.ppc; k++) {
                    int x = x_ * r.ppc + k;
                    if (x < r.ha)
                        current_.picture.at(x, line_) = b[k].rgb;
                }
            }
            x_++;
        }
        if (!de && prev_de_ && frame_open_) {
            last_de_end_ = n;
            if (x_ != r.beats())
                current_.errors.push_back(fmt("line %d has %d active pixels", line_, x_ * r.ppc));
        }
        if (frame_open_ && n - frame_start_beat_ == long(r.va + 7) * bt) {
            current_.boundary = t;
            boundary_seen = t;
        }
        if (hs && !prev_hs_ && frame_open_)
            hs_rise_.push_back(n);
        if (vs && frame_open_) {
            if (!vs_seen_ && current_.lines_seen >= r.va)
                current_.vs_rise = t;
            vs_seen_ = true;
        }
        prev_de_ = de;
        prev_hs_ = hs;
    }

    int panel_;
    Raster raster_;
    LinkDeserializer link_a_, link_b_;
    bool frame_open_ = false;
    OutFrame current_;
    int frames_ = 0;
    long frame_start_beat_ = 0, last_de_start_ = 0, last_de_end_ = -1000000;
    int line_ = 0, x_ = 0;
    bool prev_de_ = false, prev_hs_ = false, vs_seen_ = false;
    std::vector<long> hs_rise_;
};

}
