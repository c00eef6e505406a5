#pragma once

#include "panel_rx.h"
#include "overlay.h"
#include "bringup.h"
#include "../../model/codec.h"
#include <map>
#include <memory>
#include <set>
#include <tuple>
#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace tb {

// frame store of one panel, predicted from the inputs and the commit rule, with
// every order of the events whose windows overlap kept as a branch
class StorePrediction {
public:
    enum Kind { OPEN, COMMIT, BOUNDARY, CODEC_RESET, SRAM_RESET, OUTPUT_RESET, LIMP_COMMIT, LIMP_CLEAR, TEST_START,
                TEST_END };

    // rules that the selftest switches off one at a time to see its case fail
    enum Rule { RULE_VERDICT = 1, RULE_LATCHED = 2, RULE_RESET = 4, RULE_WINDOW = 8, RULE_LIMP = 16, RULE_STICKY = 32,
                RULE_TEST = 64 };
    unsigned rules = RULE_VERDICT | RULE_LATCHED | RULE_RESET | RULE_WINDOW | RULE_LIMP | RULE_STICKY | RULE_TEST;

    // limp-home pictures are shown as frame numbers from LIMP_FRAME down
    static constexpr int LIMP_FRAME = -100;
    static int limp_frame(int picture) { return LIMP_FRAME - picture; }
    static bool is_limp(int frame) { return frame <= LIMP_FRAME; }

    // outcomes of a commit, as a mask
    enum { NOT_COMMITTED = 1, COMMITTED_0 = 2, COMMITTED_1 = 4 };

    struct Event {
        Kind kind;
        Time early, late;
        int frame = -1;
        bool asserted = false;  // resets
        bool certain = true;    // commit, the verdict is known to be good
    };

    void add(Event e) {
        if (!(rules & RULE_WINDOW))
            e.late = e.early;
        if (e.early < done_)
            error = fmt("event of %.1f us arrived after the prediction passed %.1f us", e.early / 1e6, done_ / 1e6);
        if (e.kind == COMMIT)
            commits[e.frame] = e;
        waiting_.push_back(int(events_.size()));
        events_.push_back(e);
    }

    // run every event up to time t
    void advance(Time t) {
        for (;;) {
            Time p = INT64_MAX;
            for (int e : waiting_)
                p = std::min(p, events_[size_t(e)].early);
            for (int e : active_)
                p = std::min(p, events_[size_t(e)].late);
            if (p > t)
                break;
            std::vector<int> starting;
            for (size_t k = 0; k < waiting_.size();)
                if (events_[size_t(waiting_[k])].early == p) {
                    starting.push_back(waiting_[k]);
                    active_.push_back(waiting_[k]);
                    waiting_.erase(waiting_.begin() + long(k));
                } else
                    k++;
            for (State& s : states_) {
                for (int e : starting) {
                    s.pending.push_back(e);
                    // a line 0 that arrives in a store reset is dropped
                    if (events_[size_t(e)].kind == OPEN && (s.codec_reset || s.sram_reset) && (rules & RULE_RESET))
                        s.spoiled.push_back(e);
                }
                std::sort(s.pending.begin(), s.pending.end());
                std::sort(s.spoiled.begin(), s.spoiled.end());
            }
            close_over_pending();
            std::vector<int> ending;
            for (size_t k = 0; k < active_.size();)
                if (events_[size_t(active_[k])].late == p) {
                    ending.push_back(active_[k]);
                    active_.erase(active_.begin() + long(k));
                } else
                    k++;
            std::vector<State> kept;
            for (State& s : states_) {
                bool open = false;
                for (int e : ending)
                    open = open || std::find(s.pending.begin(), s.pending.end(), e) != s.pending.end();
                if (!open)
                    kept.push_back(s);
            }
            states_ = merge(kept);
            done_ = p;
        }
        done_ = std::max(done_, t);
    }

    // frames that the decoders may show now, -1 for none
    std::set<int> shown() const {
        std::set<int> out;
        for (auto& s : states_)
            out.insert(s.shown);
        return out;
    }

    // the output showed one of these frames, so drop the branches that disagree
    void observed(const std::set<int>& frames) {
        std::vector<State> kept;
        for (auto& s : states_)
            if (frames.count(s.shown))
                kept.push_back(s);
        if (!kept.empty())
            states_ = kept;
    }

    std::set<int> last_good() const {
        std::set<int> out;
        for (auto& s : states_)
            out.insert(s.lgf);
        return out;
    }

    size_t branches() const { return states_.size(); }
    size_t most_branches = 1;
    Time done() const { return done_; }
    std::map<int, int> outcome;     // input frame, mask of commit outcomes
    std::map<int, Event> commits;   // commit events by input frame
    std::string error;

private:
    struct State {
        int lgf = -1, lgf_buf = 0;
        bool latch_valid = false;
        int latch_buf = 0;
        int open = -1, open_buf = 0;
        bool open_stored = false;
        bool codec_reset = false, sram_reset = false;
        int shown = -1;
        // control-domain limp-home level: the valid picture and the sticky committed bit
        bool limp_valid = false, committed = false;
        int limp_picture = -1;
        int test = 0;  // the board test entering or running, by its number
        std::vector<int> pending, spoiled;
        auto key() const {
            return std::tie(lgf, lgf_buf, latch_valid, latch_buf, open, open_buf, open_stored, codec_reset, sram_reset,
                            shown, limp_valid, committed, limp_picture, test, pending, spoiled);
        }
        bool operator<(const State& o) const { return key() < o.key(); }
    };

    static void remove(std::vector<int>& v, int e) { v.erase(std::remove(v.begin(), v.end(), e), v.end()); }

    std::vector<State> merge(const std::vector<State>& v) {
        std::set<State> s(v.begin(), v.end());
        return std::vector<State>(s.begin(), s.end());
    }

    // every order in which the pending events can take effect
    void close_over_pending() {
        std::set<State> seen(states_.begin(), states_.end());
        std::vector<State> work(states_.begin(), states_.end());
        while (!work.empty()) {
            State s = work.back();
            work.pop_back();
            for (int e : s.pending)
                for (State& next : fire(s, e))
                    if (seen.insert(next).second)
                        work.push_back(next);
            if (seen.size() > 20000) {
                error = "more than 20000 branches";
                break;
            }
        }
        states_.assign(seen.begin(), seen.end());
        most_branches = std::max(most_branches, states_.size());
    }

    std::vector<State> fire(State s, int id) {
        const Event& e = events_[size_t(id)];
        remove(s.pending, id);
        bool spoiled = std::find(s.spoiled.begin(), s.spoiled.end(), id) != s.spoiled.end();
        remove(s.spoiled, id);
        bool reset = (s.codec_reset || s.sram_reset) && (rules & RULE_RESET);
        switch (e.kind) {
        case OPEN:
            // the writer takes the buffer that is not the last good one, and
            // stores into it only while the decoders have not latched it
            if (reset || spoiled || s.test) {
                s.open = -1;
                break;
            }
            s.open = e.frame;
            s.open_buf = s.lgf >= 0 ? !s.lgf_buf : (s.latch_valid ? !s.latch_buf : 0);
            s.open_stored = !(s.latch_valid && s.latch_buf == s.open_buf) || !(rules & RULE_LATCHED);
            break;
        case COMMIT: {
            bool can = s.open == e.frame && s.open_stored && !reset;
            std::vector<State> out;
            if (can) {
                State c = s;
                c.lgf = e.frame;
                c.lgf_buf = s.open_buf;
                c.open = -1;
                c.committed = true;
                outcome[e.frame] |= c.lgf_buf ? COMMITTED_1 : COMMITTED_0;
                out.push_back(c);
            }
            if (!can || !e.certain) {
                s.open = -1;
                outcome[e.frame] |= NOT_COMMITTED;
                out.push_back(s);
            }
            return out;
        }
        case BOUNDARY: {
            s.latch_valid = s.lgf >= 0 && !reset;
            if (!reset)
                s.latch_buf = s.lgf_buf;
            // else the limp-home buffer, while no frame was committed since the control reset
            bool sticky = s.committed && (rules & RULE_STICKY);
            bool limp = !s.latch_valid && !reset && s.limp_valid && !sticky && (rules & RULE_LIMP);
            s.shown = s.latch_valid ? s.lgf : limp ? limp_frame(s.limp_picture) : -1;
            break;
        }
        case LIMP_COMMIT:
            s.limp_valid = true;
            s.limp_picture = e.frame;
            break;
        case LIMP_CLEAR:
            s.limp_valid = false;
            s.limp_picture = -1;
            s.committed = false;
            break;
        case TEST_START:
            if (!(rules & RULE_TEST))
                break;
            // both last good frames cleared, the open frame closed without a commit and
            // the limp-home frames invalid; the latch keeps its buffer to the next boundary
            s.lgf = -1;
            s.open = -1;
            s.limp_valid = false;
            s.limp_picture = -1;
            s.test = e.frame;
            break;
        case TEST_END:
            if (s.test == e.frame)
                s.test = 0;
            break;
        case CODEC_RESET:
            s.codec_reset = e.asserted;
            if (e.asserted && (rules & RULE_RESET)) {
                s.open = -1;
                s.latch_valid = false;
                s.shown = -1;
                spoil_pending_opens(s);
            }
            break;
        case SRAM_RESET:
            s.sram_reset = e.asserted;
            if (e.asserted && (rules & RULE_RESET)) {
                s.lgf = -1;
                s.lgf_buf = 0;
                s.latch_valid = false;
                s.latch_buf = 0;
                s.open = -1;
                s.shown = -1;
                spoil_pending_opens(s);
            }
            break;
        case OUTPUT_RESET:
            s.shown = -1;
            break;
        }
        return {s};
    }

    void spoil_pending_opens(State& s) {
        for (int p : s.pending)
            if (events_[size_t(p)].kind == OPEN && std::find(s.spoiled.begin(), s.spoiled.end(), p) == s.spoiled.end())
                s.spoiled.push_back(p);
        std::sort(s.spoiled.begin(), s.spoiled.end());
    }

    std::vector<Event> events_;
    std::vector<int> waiting_, active_;
    std::vector<State> states_ = std::vector<State>(1);
    Time done_ = -1;
};


struct Corruption {
    Time time;
    int frame, slice, line;
};

// expected pictures and mode rules of one panel
class Scoreboard {
public:
    Scoreboard(int panel, const Raster& r, PanelSource& source, Failures& failures)
        : panel_(panel), raster_(r), source_(source), fail_(failures) {}

    // history fed by the harness
    void slot_write(Time t, int slot, const Slot& s) {
        SlotTable table = slot_history_.empty() ? SlotTable{} : slot_history_.back().second;
        table[slot] = s;
        slot_history_.push_back({t, table});
    }
    void icon_write(Time t, const IconStore& icons) {
        icon_history_.push_back({t, std::make_shared<IconStore>(icons)});
    }
    void fault_event(Time t, const std::string& why, bool clock_loss) {
        faults_.push_back({t, why, clock_loss});
    }
    // edges of the codec and sram domain resets, probed at the domain reset nets
    void store_reset(Time t, bool sram, bool asserted) {
        store_resets_.push_back(t);
        StorePrediction::Event e{sram ? StorePrediction::SRAM_RESET : StorePrediction::CODEC_RESET, t, t + lines(0.05)};
        e.asserted = asserted;
        prediction.add(e);
    }
    // edges of the panel's output domain reset, whose raster restarts at blanking
    // line VA and so reaches its first boundary seven lines after the release
    void output_reset(Time t, bool asserted) {
        if (asserted) {
            output_resets_.push_back(t);
            prediction.add({StorePrediction::OUTPUT_RESET, t, t + lines(0.05)});
        } else
            boundary(t + lines(7));
    }
    // the reference time of the period check restarts with the control domain, and
    // every limp-home field returns to its reset value
    void control_reset(Time t, bool asserted) {
        if (asserted) {
            control_resets_.push_back({t, INT64_MAX});
            prediction.add({StorePrediction::LIMP_CLEAR, t, t + lines(0.1)});
            pattern_write(t, t + lines(0.1), 0, 0);
            pattern_write(t, t + lines(0.1), 1, 0);
        } else if (!control_resets_.empty())
            control_resets_.back().second = t;
    }
    // a limp-home load that became valid between early and late, shown from the boundary after it
    int limp_picture(std::shared_ptr<Picture> picture) {
        limp_pictures_.push_back(picture);
        return int(limp_pictures_.size()) - 1;
    }
    void limp_commit(Time early, Time late, int picture) {
        StorePrediction::Event e{StorePrediction::LIMP_COMMIT, early, late, picture};
        prediction.add(e);
    }
    // an accepted board test start, and the end of the last test running
    void test_start(Time early, Time late, int test) { prediction.add({StorePrediction::TEST_START, early, late, test}); }
    void test_end(Time early, Time late, int test) { prediction.add({StorePrediction::TEST_END, early, late, test}); }

    // a write of the pattern selection (field 0) or colour (field 1), taking effect
    // between early and late; a control reset clears both
    void pattern_write(Time early, Time late, int field, uint32_t value) {
        pattern_events_.push_back({early, late, field, value});
    }
    // sv_hold of the panel, probed
    void hold_level(Time t, bool hold) { hold_history_.push_back({t, hold}); }
    void output_release(Time t) { output_releases_.push_back(t); }

    // what the signature engine should report for one output frame at the pins
    struct FrameRecord {
        int index = 0;
        Time start = 0, vs_rise = -1, line_before_vs = -1;  // line VA-4
        uint32_t crc = 0;
        bool crc_known = false;
        char mode = 'x';
        int shown = -1;
        unsigned sources = 0x1F;   // mask of allowed source codes
        unsigned complete = 3;     // mask of allowed values, bit 0 for clear and bit 1 for set
        unsigned complete_live = 3;  // the same for source 1 in a frame shown as in hold
        unsigned drawn = 3;
        bool record_known = false;  // live, no telltale, every line delivered, with a good record
        uint32_t record_crc = 0;
        int pattern = 0;
        uint32_t colour = 0;
        bool hold_at_boundary = false;
        int number = -1;          // frame field of its set, -1 when it gives none
    };
    std::vector<FrameRecord> records;
    int pattern_frames = 0, pattern_hold = 0, pattern_live = 0;

    // frame numbers of the signature sets: frames since the output domain reset,
    // the first carrying 0; a frame in which the reset asserts gives no set
    void number_frames() {
        int count = 0;
        size_t release = 0;
        for (size_t k = 0; k < records.size(); k++) {
            FrameRecord& r = records[k];
            while (release < output_releases_.size() && output_releases_[release] < r.start) {
                release++;
                count = 0;
            }
            Time end = k + 1 < records.size() ? records[k + 1].start : INT64_MAX;
            bool cut = false;
            for (Time t : output_resets_)
                cut = cut || (t >= r.start && t < end);
            r.number = cut ? -1 : (count++ & 0xFFFF);
        }
    }

    // the design's commit pulse and the buffer it made the last good one, -1 when not probed
    void commit(Time t, int buffer = -1) { commits_.push_back({t, buffer}); }
    void latch(Time t) { latches_.push_back(t); }
    // start of output line VA+7 at the pins
    void boundary(Time t) {
        boundary_times_.push_back(t);
        prediction.add({StorePrediction::BOUNDARY, t - lines(boundary_window), t + lines(boundary_window)});
    }
    void relock(Time t) { relocks_.push_back(t); }
    void alignment(Time t, bool aligned) { alignment_.push_back({t, aligned}); }
    void exempt(Time from, Time to) { exempt_.push_back({from, to}); }
    // an output-domain reset cuts only the frame in progress; the restarted raster is checked
    void cut(Time from, Time to) { cuts_.push_back({from, to}); }
    // a compositor overrun, probed at the control side of its crossing
    void overrun(Time t) {
        overruns_.push_back(t);
        if (!overrun_allowed)
            fail_.fail(fmt("%s: telltale compositor overrun at %.1f us on a full-width raster", panel_name(panel_), t / 1e6));
    }
    void corruption(const Corruption& c) { corruptions_.push_back(c); }

    // settings
    double max_latency_lines = 4.0;
    double boundary_window = 0.25;  // lines either side of the boundary at the pins
    bool latch_probed = false;      // the netlist build has no frame store to probe
    int lock_frames = 5;
    bool overrun_allowed = false;  // the ci rasters' lines are too short for more than a few covering slots
    bool decoded_unchecked = false;  // the stored frames are known to be spoilt, so only live frames are compared

    // results
    int frames_checked = 0, live_frames = 0, hold_frames = 0, black_frames = 0, limp_frames = 0, unchecked_frames = 0;
    int truncated_lines = 0;       // overrun lines that matched a render cut short in slot order
    int concealed_frames = 0;
    double latency_min = 1e9, latency_max = -1e9, line0_lag_min = 1e9, line0_lag_max = -1e9;
    std::vector<char> modes;  // 'L', 'H', 'B', 'P' (limp-home) per output frame
    std::vector<int> shown;   // input frame index shown, -1 for black
    std::vector<char> shown_concealed;
    std::vector<int> vt;      // vertical totals
    int commits_seen = 0, skips_seen = 0, commits_either = 0;
    int open_frames = 0;  // output frames for which more than one last good frame was allowed
    double latch_offset_min = 1e9, latch_offset_max = -1e9;
    StorePrediction prediction;

    // one output frame, rebuilt by the panel receiver
    void check(OutFrame& out) {
        const Raster& r = raster_;
        frame_starts_.push_back(out.start);
        // the receiver counts the boundary from line 0, which an output reset in between makes void
        bool restarted = false;
        for (Time t : output_resets_)
            restarted = restarted || (t >= out.start && t <= out.boundary);
        if (out.boundary >= 0 && !restarted)
            boundary(out.boundary);
        bool exempt_frame = in_exempt(out.start - Time(r.frame_period_ps() * 1.5), out.start + Time(r.frame_period_ps())) ||
                            in_cut_frame(out.start);
        bool prev_exempt = prev_exempt_;
        prev_exempt_ = exempt_frame;

        // signature record, completed below once the frame is classified
        records.push_back(FrameRecord{});
        FrameRecord& record = records.back();
        record.index = out.index;
        record.start = out.start;
        record.vs_rise = out.vs_rise;
        record.crc = picture_crc32(out.picture);
        record.crc_known = int(out.line_start.size()) >= r.va;
        if (int(out.line_start.size()) >= r.va)
            record.line_before_vs = out.line_start[size_t(r.va - 4)];
        Time pattern_boundary = -1;
        for (Time b : boundary_times_)
            if (b < out.start)
                pattern_boundary = b;
        record.hold_at_boundary = hold_at(pattern_boundary);
        if (out.index == 0) {
            // the first frame after reset starts wherever the raster was
            prev_ = out;
            prev_valid_ = true;
            return;
        }
        if (!exempt_frame)
            for (auto& e : out.errors)
                fail_.fail(fmt("%s output frame %d: %s", panel_name(panel_), out.index, e.c_str()));
        if (prev_valid_ && prev_.boundary < 0 && !exempt_frame && !prev_exempt)
            fail_.fail(fmt("%s output frame %d: no boundary line", panel_name(panel_), out.index - 1));
        if (int(out.line_start.size()) < r.va || exempt_frame) {
            record.crc_known = record.crc_known && !in_cut_frame(out.start);
            modes.push_back('x');
            shown.push_back(-2);
            shown_concealed.push_back(0);
            vt.push_back(out.vt_lines);
            prev_ = out;
            return;
        }
        vt.push_back(out.vt_lines);
        frames_checked++;

        Time decide = prev_valid_ && prev_.boundary >= 0 ? prev_.boundary : out.start - Time(2 * r.line_period_ps());
        auto holds = predicted_candidates(out.start);
        const SentFrame* live = live_candidate(out.start);

        // overlay states per line
        Time margin = Time(2 * r.line_period_ps()) + 4 * US;
        const IconStore& icons = icons_at(out.start - margin);
        std::vector<const SlotTable*> states;
        states.push_back(&slots_at(out.start - margin));
        std::vector<Time> state_time{out.start - margin};
        for (auto& h : slot_history_)
            if (h.first > out.start - margin && h.first < out.start + Time(r.frame_period_ps())) {
                states.push_back(&h.second);
                state_time.push_back(h.first);
            }

        std::vector<uint32_t> expect(r.ha);
        std::vector<char> overrun_line(size_t(r.va), 0);
        for (int y = 0; y < r.va; y++)
            overrun_line[size_t(y)] = near_overrun(out.line_start[size_t(y)]);
        auto line_matches = [&](const uint32_t* video, int y, size_t& state_min) {
            for (size_t j = state_min; j < states.size(); j++) {
                if (state_time[j] > out.line_start[y])
                    break;
                std::copy(video, video + r.ha, expect.begin());
                overlay_line(*states[j], icons, y, r.ha, r.va, expect.data());
                if (std::equal(expect.begin(), expect.end(), &out.picture.pixels[size_t(y) * r.ha])) {
                    state_min = j;
                    return true;
                }
                if (overrun_line[size_t(y)] && truncated_matches(video, y, *states[j], icons, out)) {
                    state_min = j;
                    truncated_lines++;
                    return true;
                }
            }
            return false;
        };

        std::vector<uint32_t> black(r.ha, 0);
        auto pixel_detail = [&](const uint32_t* video, int y) {
            std::vector<uint32_t> e(video, video + r.ha);
            overlay_line(*states.back(), icons, y, r.ha, r.va, e.data());
            std::string d;
            int shown = 0;
            for (int x = 0; x < r.ha && shown < 6; x++)
                if (e[size_t(x)] != out.picture.at(x, y)) {
                    d += fmt("%s x %d: output %06x, expected %06x", shown ? "," : "", x, out.picture.at(x, y), e[size_t(x)]);
                    shown++;
                }
            if (shown && std::getenv("TB_DEBUG_OVERLAY")) {
                // coverage that the output implies under the topmost enabled slot on this line
                for (int sl = 31; sl >= 0; sl--) {
                    const Slot& s = (*states.back())[sl];
                    if (!s.enable || y < s.y || y > s.y + 63)
                        continue;
                    std::printf("    line %d slot %d row %d, alpha expected/seen:", y, sl, y - s.y);
                    for (int x = s.x; x < std::min(r.ha, s.x + 64); x++) {
                        int best = 0, seen = -1;
                        for (int a = 0; a <= 16; a++) {
                            int c = a == 16 ? 15 : (a * 15 + 8) / 17;
                            if (blend(video[x], s.rgb, c) == out.picture.at(x, y))
                                seen = c;
                        }
                        best = icons.at(s.icon, x - s.x, y - s.y);
                        std::printf(" %d/%d", best, seen);
                    }
                    std::printf("\n");
                    break;
                }
            }
            if (shown)
                return " (" + d + " with the latest overlay)";
            return std::string(" (equal to the latest overlay, an earlier one was expected)");
        };
        int best_mismatch = 1 << 30;
        std::string best_detail, best_short;
        char mode = '?';
        int shown_frame = -3;
        bool concealed_match = false;

        // every candidate is matched, so that the prediction keeps only the
        // branches whose last good frame the output agrees with
        std::set<int> matched;
        int saved[5] = {};
        auto save_counts = [&] {
            saved[0] = truncated_lines, saved[1] = borderline_lines, saved[2] = spliced_lines, saved[3] = blanked_lines;
            saved[4] = short_spliced;
        };
        auto restore_counts = [&] {
            truncated_lines = saved[0], borderline_lines = saved[1], spliced_lines = saved[2], blanked_lines = saved[3];
            short_spliced = saved[4];
        };

        // a pattern taken at the boundary before the frame replaces the picture in every line
        auto pattern_states = patterns_at(pattern_boundary);
        bool may_off = false;
        std::string pattern_names;
        for (auto& ps : pattern_states) {
            if (!pattern_on(ps.first)) {
                may_off = true;
                continue;
            }
            pattern_names += fmt(" pattern %d/%06x", ps.first, ps.second);
            if (mode != '?')
                continue;
            auto video = pattern_line(panel_, r.ha, ps.first, ps.second);
            size_t state_min = 0;
            int bad = 0, first_bad = -1;
            std::string first_detail;
            for (int y = 0; y < r.va; y++)
                if (!line_matches(video.data(), y, state_min)) {
                    bad++;
                    if (first_bad < 0) {
                        first_bad = y;
                        first_detail = pixel_detail(video.data(), y);
                    }
                }
            if (bad == 0) {
                mode = 'T';
                record.pattern = ps.first;
                record.colour = ps.second;
            } else if (bad < best_mismatch) {
                best_mismatch = bad;
                best_detail = fmt("pattern %d colour %06x: %d lines differ, first line %d%s", ps.first, ps.second, bad,
                                  first_bad, first_detail.c_str());
            }
        }
        bool picture_allowed = may_off && mode == '?';
        int live_decoded = 0;
        bool live_unsure = false;

        // live: delivered lines from the input, the rest decoded
        if (live && picture_allowed) {
            for (auto& h : holds) {
                if (mode != '?')
                    save_counts();
                size_t state_min = 0;
                int bad = 0, first_bad = -1, live_lines = 0, decoded_lines = 0;
                bool unsure = false;
                std::string first_detail, short_detail;
                for (int y = 0; y < r.va; y++) {
                    bool delivered = live->delivered[size_t(y)] != 0 && !cut_off(*live, y);
                    const uint32_t* decoded_video = h.picture ? &h.picture->pixels[size_t(y) * r.ha] : black.data();
                    const uint32_t* video = delivered ? &live->picture.pixels[size_t(y) * r.ha] : decoded_video;
                    bool ok = line_matches(video, y, state_min);
                    // a line sent whole, whose active part ended before the link failed but
                    // less than a line before, may have reached the line store or not, and
                    // if it did, the scan may fall back to the decoded line from any beat on
                    if (!ok && !delivered && live->delivered[size_t(y)] != 0 && ended_before_failure(*live, y) &&
                        (line_matches(&live->picture.pixels[size_t(y) * r.ha], y, state_min) ||
                         spliced_matches(&live->picture.pixels[size_t(y) * r.ha], decoded_video, y, *states[state_min],
                                         icons, out))) {
                        ok = true;
                        delivered = true;
                        borderline_lines++;
                        unsure = true;
                    }
                    // a line in the scan when the link fails may fall back to the decoded line from any beat on
                    if (!ok && delivered && near_disruption(out.line_start[size_t(y)]) &&
                        spliced_matches(video, decoded_video, y, *states[state_min], icons, out)) {
                        ok = true;
                        spliced_lines++;
                        unsure = true;
                    }
                    // a short line is shown live up to a beat that was sent at the latest, and
                    // from the decoded line after it
                    auto cut = live->short_lines.find(y);
                    if (!ok && cut != live->short_lines.end() &&
                        spliced_matches(&live->picture.pixels[size_t(y) * r.ha], decoded_video, y, *states[state_min],
                                        icons, out, (r.beats() - cut->second) * r.ppc)) {
                        ok = true;
                        unsure = true;
                        short_spliced++;
                    } else if (!ok && cut != live->short_lines.end())
                        short_detail += short_line_detail(*live, decoded_video, y, cut->second, *states[state_min], icons,
                                                          out, h.name);
                    if (ok && delivered)
                        live_lines++;
                    if (ok && !delivered)
                        decoded_lines++;
                    if (!ok) {
                        bad++;
                        if (first_bad < 0) {
                            first_bad = y;
                            first_detail = pixel_detail(video, y);
                        }
                    }
                }
                if (mode != '?') {
                    restore_counts();
                    if (bad == 0 && live_lines > 0)
                        matched.insert(h.frame);
                    continue;
                }
                if (bad == 0 && live_lines > 0) {
                    mode = 'L';
                    shown_frame = live->index;
                    short_live_frames += !live->short_lines.empty();
                    matched.insert(h.frame);
                    live_decoded = decoded_lines;
                    live_unsure = unsure;
                    continue;
                }
                if (bad < best_mismatch && live_lines > 0) {
                    best_mismatch = bad;
                    best_detail = fmt("live from input frame %d (%d lines) over %s: %d lines differ, first line %d%s",
                                      live->index, live->lines_sent, h.name.c_str(), bad, first_bad, first_detail.c_str());
                    best_short = short_detail;
                }
            }
        }

        // hold: decoded last good frame or black
        if (mode == '?' && picture_allowed) {
            for (auto& h : holds) {
                if (mode != '?')
                    save_counts();
                size_t state_min = 0;
                int bad = 0, first_bad = -1;
                std::string first_detail;
                for (int y = 0; y < r.va; y++) {
                    const uint32_t* video = h.picture ? &h.picture->pixels[size_t(y) * r.ha] : black.data();
                    bool ok = line_matches(video, y, state_min);
                    if (!ok && h.picture && near_store_reset(out.line_start[size_t(y)]) &&
                        line_matches(black.data(), y, state_min)) {
                        ok = true;
                        blanked_lines++;
                    }
                    if (!ok) {
                        bad++;
                        if (first_bad < 0) {
                            first_bad = y;
                            first_detail = pixel_detail(video, y);
                        }
                    }
                }
                if (mode != '?') {
                    restore_counts();
                    if (bad == 0)
                        matched.insert(h.frame);
                    continue;
                }
                if (bad == 0) {
                    mode = StorePrediction::is_limp(h.frame) ? 'P' : h.picture ? 'H' : 'B';
                    shown_frame = h.frame;
                    if (h.concealed)
                        concealed_frames++;
                    concealed_match = h.concealed;
                    matched.insert(h.frame);
                    continue;
                }
                if (bad < best_mismatch) {
                    best_mismatch = bad;
                    best_detail = fmt("%s: %d lines differ, first line %d%s", h.name.c_str(), bad, first_bad, first_detail.c_str());
                }
            }
        }
        if (!matched.empty())
            prediction.observed(matched);
        check_commits();

        if (mode == '?' && decoded_unchecked) {
            mode = 'u';
            unchecked_frames++;
        }
        modes.push_back(mode);
        shown.push_back(shown_frame);
        shown_concealed.push_back(concealed_match);
        if (mode == '?') {
            std::string names = pattern_names;
            if (picture_allowed || may_off)
                for (auto& h : holds)
                    names += " " + h.name;
            fail_.fail(fmt("%s output frame %d at %.1f us matches no expected picture (live %d, candidates%s); closest %s",
                           panel_name(panel_), out.index, out.start / 1e6, live ? live->index : -1, names.c_str(),
                           best_detail.c_str()));
            std::printf("%s", best_short.c_str());
            dump_first_difference(out, live, holds);
        }
        if (mode == 'L') {
            live_frames++;
            latency(out, *live);
        } else if (mode == 'H')
            hold_frames++;
        else if (mode == 'B')
            black_frames++;
        else if (mode == 'P')
            limp_frames++;
        else if (mode == 'T') {
            pattern_frames++;
            (record.hold_at_boundary ? pattern_hold : pattern_live)++;
        }

        // source, complete and drawn of the signature set
        record.mode = mode;
        record.shown = shown_frame;
        bool maybe_live = hold_unsure(pattern_boundary) || !record.hold_at_boundary;
        switch (mode) {
        case 'T':
            record.sources = 1u << 4;
            record.complete = 2;
            break;
        case 'L':
            record.sources = 1u << 1;
            record.complete = live_decoded ? 1 : live_unsure ? 3 : 2;
            break;
        case 'H':
        case 'P':
        case 'B':
            // a live frame whose line 0 does not start locked is shown as in hold
            record.sources = 1u << (mode == 'H' ? 2 : mode == 'P' ? 3 : 0) | (maybe_live ? 2u : 0u);
            record.complete = 2;
            record.complete_live = 1;
            break;
        default:
            break;
        }
        {
            bool any = false, all = true;
            for (auto* st : states) {
                bool d = slots_drawn(*st, icons, r.ha, r.va);
                any = any || d;
                all = all && d;
            }
            record.drawn = all ? 2 : any ? 3 : 1;
        }
        if (mode == 'L' && record.complete == 2 && record.drawn == 1 && live->crc_ok && live->record_valid) {
            record.record_known = true;
            record.record_crc = picture_crc32(live->picture);
        }

        if (mode != 'T')
            check_mode_rules(out, decide, mode);
        else
            boundaries_.push_back(decide);
        prev_ = out;
        prev_valid_ = true;
    }

    int spliced_lines = 0, blanked_lines = 0, borderline_lines = 0;
    int short_live_frames = 0, short_spliced = 0;  // live frames with a short line, and its lines matched spliced

    // output frames must keep coming, at most one longest frame apart
    void check_running(Time open_start, Time end) {
        double longest = double(raster_.vt_max + 1) * raster_.line_period_ps() * 1.01;
        std::vector<Time> s = frame_starts_;
        if (open_start >= 0)
            s.push_back(open_start);
        s.push_back(end);
        for (size_t k = 1; k < s.size(); k++)
            if (double(s[k] - s[k - 1]) > longest && !in_exempt(s[k - 1], s[k]) && !in_cut(s[k - 1], s[k]))
                fail_.fail(fmt("%s: no output frame from %.1f us to %.1f us", panel_name(panel_), s[k - 1] / 1e6,
                               s[k] / 1e6));
        if (frame_starts_.empty())
            fail_.fail(fmt("%s: no output frame at all", panel_name(panel_)));
        if (latch_probed && latches_.empty())
            fail_.fail(fmt("%s: no decoder latch probed", panel_name(panel_)));
    }

    std::string mode_string() const { return std::string(modes.begin(), modes.end()); }

    void dump_picture_line(const Picture& p, int y, const char* label) {
        std::printf("    %s line %d:", label, y);
        for (int x = 0; x < std::min(p.width, 8); x++)
            std::printf(" %06x", p.at(x, y));
        std::printf("\n");
    }

    Time lines(double n) const { return Time(n * raster_.line_period_ps()); }

private:
    struct Candidate {
        int frame;
        std::shared_ptr<Picture> picture;
        std::string name;
        bool concealed = false;
    };

    struct Fault {
        Time time;
        std::string why;
        bool clock_loss;
        bool strict = false;
    };

    struct PatternEvent {
        Time early, late;
        int field;
        uint32_t value;
    };

    // selection and colour that the output may take at a boundary at the pins; the
    // boundary inside the output runs up to a quarter line from the pins
    std::set<std::pair<int, uint32_t>> patterns_at(Time b) const {
        std::set<std::pair<int, uint32_t>> states = {{0, 0}};
        if (b < 0)
            return states;
        Time slack = lines(0.25);
        for (auto& e : pattern_events_) {
            if (e.early - slack > b)
                continue;
            std::set<std::pair<int, uint32_t>> next;
            for (auto st : states) {
                if (e.field == 0)
                    st.first = int(e.value & 7);
                else
                    st.second = e.value & 0xFFFFFF;
                next.insert(st);
            }
            if (e.late + slack >= b)
                next.insert(states.begin(), states.end());
            states = next;
        }
        return states;
    }

    bool hold_at(Time t) const {
        bool h = true;
        for (auto& e : hold_history_)
            if (e.first <= t)
                h = e.second;
        return h;
    }

    // sv_hold changed within two lines of the boundary
    bool hold_unsure(Time b) const {
        for (auto& e : hold_history_)
            if (std::llabs(e.first - b) < lines(2))
                return true;
        return false;
    }

    bool aligned_through(Time from, Time to) const {
        bool at_from = false;
        for (auto& a : alignment_) {
            if (a.first <= from)
                at_from = a.second;
            else if (a.first <= to && !a.second)
                return false;
        }
        return at_from;
    }

    // a store reset may blank the decoded lines scanned while it lasts and until the next boundary
    bool near_store_reset(Time line_start) const {
        double frame = raster_.frame_period_ps() * 1.2;
        for (Time r : store_resets_)
            if (line_start + Time(2 * raster_.line_period_ps()) > r && line_start < r + Time(frame))
                return true;
        return false;
    }

    // a line that ends after a link failure inside its frame never reaches the line store
    bool cut_off(const SentFrame& f, int y) const {
        Time line = Time(raster_.line_period_ps());
        for (auto& x : faults_)
            if (x.clock_loss && x.time > f.start - line && x.time < f.line_start[y] + line)
                return true;
        return false;
    }

    // the line's last active beat was sent before every link failure that cut_off counts against it
    bool ended_before_failure(const SentFrame& f, int y) const {
        Time line = Time(raster_.line_period_ps());
        Time active_end = f.line_start[y] + Time(raster_.line_period_ps() * raster_.beats() / raster_.beats_total());
        for (auto& x : faults_)
            if (x.clock_loss && x.time > f.start - line && x.time < f.line_start[y] + line && x.time <= active_end)
                return false;
        return true;
    }

    // the output line that starts within half a line of an overrun probe
    bool near_overrun(Time line_start) const {
        Time half = Time(raster_.line_period_ps() / 2);
        for (Time t : overruns_)
            if (line_start > t - half && line_start < t + half)
                return true;
        return false;
    }

    bool truncated_matches(const uint32_t* video, int y, const SlotTable& slots, const IconStore& icons,
                           const OutFrame& out) const {
        return truncated_render_matches(slots, icons, y, raster_.ha, raster_.va, video,
                                        &out.picture.pixels[size_t(y) * raster_.ha]);
    }

    bool in_cut_frame(Time start) const {
        Time longest = Time(double(raster_.vt_max + 1) * raster_.line_period_ps());
        for (auto& c : cuts_)
            if (start <= c.second && start + longest >= c.first)
                return true;
        return false;
    }

    bool near_disruption(Time line_start) const {
        Time line = Time(raster_.line_period_ps());
        for (auto& f : faults_)
            if (f.clock_loss && line_start + 2 * line > f.time && line_start < f.time + 2 * line)
                return true;
        return false;
    }

    // live for whole beats up to at most sent pixels, the decoded line from there on
    bool spliced_matches(const uint32_t* live, const uint32_t* decoded, int y, const SlotTable& slots,
                         const IconStore& icons, const OutFrame& out, int sent = -1) const {
        const Raster& r = raster_;
        std::vector<uint32_t> a(live, live + r.ha);
        overlay_line(slots, icons, y, r.ha, r.va, a.data());
        const uint32_t* seen = &out.picture.pixels[size_t(y) * r.ha];
        int x = 0;
        int limit = sent < 0 ? r.ha : sent;
        while (x < limit && seen[x] == a[size_t(x)])
            x++;
        x -= x % r.ppc;
        std::vector<uint32_t> b(decoded, decoded + r.ha);
        overlay_line(slots, icons, y, r.ha, r.va, b.data());
        for (; x < r.ha; x++)
            if (seen[x] != b[size_t(x)])
                return false;
        return true;
    }

    // where a short line that fits no splice leaves the input, and where the rest came from
    std::string short_line_detail(const SentFrame& live, const uint32_t* decoded, int y, int cut, const SlotTable& slots,
                                  const IconStore& icons, const OutFrame& out, const std::string& decoded_name) const {
        const Raster& r = raster_;
        const uint32_t* seen = &out.picture.pixels[size_t(y) * r.ha];
        auto drawn = [&](const Picture& p, int line) {
            std::vector<uint32_t> v(&p.pixels[size_t(line) * r.ha], &p.pixels[size_t(line + 1) * r.ha]);
            overlay_line(slots, icons, y, r.ha, r.va, v.data());
            return v;
        };
        auto input = drawn(live.picture, y);
        std::vector<uint32_t> expect(decoded, decoded + r.ha);
        overlay_line(slots, icons, y, r.ha, r.va, expect.data());
        int sent = (r.beats() - cut) * r.ppc;
        int x = 0;
        while (x < sent && seen[x] == input[size_t(x)])
            x++;
        x -= x % r.ppc;
        int first = x, wrong = 0;
        while (first < r.ha && seen[first] == expect[size_t(first)])
            first++;
        for (int k = first; k < r.ha; k++)
            wrong += seen[k] != expect[size_t(k)];
        if (first >= r.ha)
            return "";

        // an input line of this frame or the one before that the output shows from there on
        std::string from;
        for (int f = live.index; f >= std::max(0, live.index - 1) && from.empty(); f--)
            for (int l = 0; l < r.va && from.empty(); l++) {
                auto other = drawn(source_.sent[size_t(f)].picture, l);
                if (std::equal(seen + first, seen + r.ha, other.begin() + first))
                    from = fmt(", equal there to input frame %d line %d", f, l);
            }
        return fmt("    short line %d, %d beats cut: input to beat %d of %d sent, then %d of %d pixels differ from %s from "
                   "x %d (output %06x, expected %06x)%s\n",
                   y, cut, x / r.ppc, sent / r.ppc, wrong, r.ha - x, decoded_name.c_str(), first, seen[first],
                   expect[size_t(first)], from.c_str());
    }

    bool in_cut(Time from, Time to) const {
        for (auto& c : cuts_)
            if (c.second >= from && c.first <= to)
                return true;
        return false;
    }

    bool in_exempt(Time from, Time to) const {
        for (auto& e : exempt_)
            if (e.second >= from && e.first <= to)
                return true;
        return false;
    }

    const SlotTable& slots_at(Time t) const {
        static SlotTable empty{};
        const SlotTable* s = &empty;
        for (auto& h : slot_history_)
            if (h.first <= t)
                s = &h.second;
        return *s;
    }

    const IconStore& icons_at(Time t) const {
        static IconStore empty;
        const IconStore* s = &empty;
        for (auto& h : icon_history_)
            if (h.first <= t)
                s = h.second.get();
        return *s;
    }

    // verdicts that the receiver should give, from what was sent
    void classify() {
        auto& sent = source_.sent;
        while (classified_ < sent.size()) {
            SentFrame& f = sent[classified_];
            if (f.record_end < 0 && classified_ + 1 == sent.size())
                return;  // not finished yet
            Verdict v;
            v.frame = f.index;
            v.time = f.record_end;
            v.seen = f.record_end >= 0;
            bool stuck = false;
            if (v.seen && f.record_valid) {
                if (history_.size() == 2 && history_[0] == f.counter && history_[1] == f.counter)
                    stuck = true;
                history_.push_back(f.counter);
                if (history_.size() > 2)
                    history_.pop_front();
            }
            v.possibly_good = v.seen && f.picture_whole && f.timing_ok && f.record_valid && f.crc_ok && !stuck &&
                              !f.after_restart;
            // the receiver's training time is not specified, so a frame is judged only
            // when the receiver was ready (aligned, and where the harness asks for it with
            // lanes_centred) from before the vsync that starts the previous frame to its
            // record line, because the framer charges a timing cause to the first frame it
            // starts after alignment
            Time previous_vsync = f.start - Time(raster_.frame_period_ps()) - lines(raster_.vt - raster_.va - 2);
            v.certain = aligned_through(previous_vsync, f.record_end);
            // a period measured across a control reset may fail
            for (auto& c : control_resets_)
                if (c.first <= f.start + lines(1) && c.second >= f.start - Time(raster_.frame_period_ps()) - lines(1))
                    v.certain = false;
            for (Time rt : store_resets_)
                if (rt >= f.start - Time(raster_.line_period_ps()) && rt <= f.record_end + Time(8 * raster_.line_period_ps()))
                    v.store_reset = true;
            verdicts_.push_back(v);
            if (v.seen && (v.possibly_good || !(prediction.rules & StorePrediction::RULE_VERDICT))) {
                double active = double(raster_.ha) / raster_.ht;
                if (f.delivered[0])
                    prediction.add({StorePrediction::OPEN, f.line_start[0] + lines(active), f.line_start[0] + lines(2), f.index});
                StorePrediction::Event c{StorePrediction::COMMIT, f.line_start[raster_.va] + lines(active),
                                         f.record_end + lines(1), f.index};
                c.certain = v.certain || !(prediction.rules & StorePrediction::RULE_VERDICT);
                prediction.add(c);
            }
            if (v.seen && !v.possibly_good && v.certain)
                faults_.push_back({f.record_end, fmt("bad verdict of input frame %d", f.index), false,
                                   !f.after_restart && f.timing_ok && f.picture_whole});
            classified_++;
        }
    }

    struct Verdict {
        int frame;
        Time time;
        bool seen, possibly_good, certain = true, store_reset = false;
    };

public:
    // an input frame encoded and decoded by the codec model, with its corrupted lines concealed
    std::shared_ptr<Picture> decoded(int frame, bool concealed) {
        auto key = std::make_pair(frame, concealed);
        auto it = decoded_.find(key);
        if (it != decoded_.end())
            return it->second;
        const Raster& r = raster_;
        const Picture& in = source_.sent[size_t(frame)].picture;
        auto out = std::make_shared<Picture>();
        out->resize(r.ha, r.va);
        int w = r.slice_width;
        std::vector<cdb::Rgb> line_in(w), line_out(w);
        std::vector<uint16_t> words(cdb::line_words(w));
        for (int s = 0; s < r.slices; s++) {
            cdb::SliceState enc, dec;
            enc.reset(w);
            dec.reset(w);
            for (int y = 0; y < r.va; y++) {
                for (int x = 0; x < w; x++) {
                    uint32_t p = in.at(s * w + x, y);
                    line_in[x] = cdb::Rgb{uint8_t(p >> 16), uint8_t(p >> 8), uint8_t(p)};
                }
                cdb::encode_line(w, y, line_in.data(), enc, words.data(), nullptr);
                bool hit = false;
                if (concealed)
                    for (auto& c : corruptions_)
                        if (c.frame == frame && c.slice == s && c.line == y)
                            hit = true;
                if (hit)
                    cdb::conceal_line(w, y, dec, line_out.data());
                else if (!cdb::decode_line(w, y, words.data(), dec, line_out.data()))
                    fail_.fail(fmt("codec model rejects its own line %d of slice %d", y, s));
                for (int x = 0; x < w; x++)
                    out->at(s * w + x, y) = uint32_t(line_out[x].r) << 16 | uint32_t(line_out[x].g) << 8 | line_out[x].b;
            }
        }
        decoded_[key] = out;
        return out;
    }

    // encoded words of one slice line, to find it in the sram
    std::vector<uint16_t> encoded_line(int frame, int slice, int line) {
        const Raster& r = raster_;
        const Picture& in = source_.sent[size_t(frame)].picture;
        int w = r.slice_width;
        std::vector<cdb::Rgb> line_in(w);
        std::vector<uint16_t> words(cdb::line_words(w));
        cdb::SliceState enc;
        enc.reset(w);
        for (int y = 0; y <= line; y++) {
            for (int x = 0; x < w; x++) {
                uint32_t p = in.at(slice * w + x, y);
                line_in[x] = cdb::Rgb{uint8_t(p >> 16), uint8_t(p >> 8), uint8_t(p)};
            }
            cdb::encode_line(w, y, line_in.data(), enc, words.data(), nullptr);
        }
        return words;
    }

    // the frame that a hold frame deciding at time t should show, -1 for none
    int expected_last_good(Time t) {
        classify();
        int best = -1;
        Time commit_margin = Time(8 * raster_.line_period_ps());
        for (auto& v : verdicts_)
            if (v.possibly_good && v.certain && !v.store_reset && v.time + commit_margin < t)
                best = v.frame;
        return best;
    }

    // the frames that the prediction allows for an output frame starting now
    std::set<int> predicted_frames(Time frame_start) {
        classify();
        prediction.advance(frame_start);
        if (!prediction.error.empty()) {
            fail_.fail(fmt("%s commit prediction: %s", panel_name(panel_), prediction.error.c_str()));
            prediction.error.clear();
        }
        return prediction.shown();
    }

    std::vector<Candidate> predicted_candidates(Time frame_start) {
        std::vector<Candidate> c;
        auto frames = predicted_frames(frame_start);
        if (frames.size() > 1)
            open_frames++;
        double period = raster_.frame_period_ps();
        for (auto it = frames.rbegin(); it != frames.rend(); ++it) {
            int frame = *it;
            if (StorePrediction::is_limp(frame)) {
                int picture = StorePrediction::LIMP_FRAME - frame;
                if (picture < int(limp_pictures_.size()))
                    c.push_back({frame, limp_pictures_[size_t(picture)], fmt("limp-home picture %d", picture)});
                continue;
            }
            if (frame < 0) {
                c.push_back({-1, nullptr, "black"});
                continue;
            }
            bool has_corruption = false;
            Time corrupt_time = 0;
            for (auto& k : corruptions_)
                if (k.frame == frame) {
                    has_corruption = true;
                    corrupt_time = k.time;
                }
            if (!has_corruption || frame_start < corrupt_time + Time(2.5 * period))
                c.push_back({frame, decoded(frame, false), fmt("decoded frame %d", frame)});
            if (has_corruption && frame_start > corrupt_time)
                c.push_back({frame, decoded(frame, true), fmt("concealed frame %d", frame), true});
        }
        return c;
    }

    // the design's commits must be among the predicted outcomes, and a missing one fails
    void check_commits() {
        Time upto = prediction.done();
        for (auto& fe : prediction.commits) {
            int frame = fe.first;
            const auto& e = fe.second;
            if (e.late >= upto || cross_checked_.count(frame))
                continue;
            cross_checked_.insert(frame);
            int mask = prediction.outcome[frame];
            int buffer = -2;
            Time at = -1;
            for (auto& c : commits_)
                if (c.first >= e.early && c.first <= e.late) {
                    buffer = c.second;
                    at = c.first;
                }
            bool may_skip = mask & StorePrediction::NOT_COMMITTED;
            bool may_commit = mask & (StorePrediction::COMMITTED_0 | StorePrediction::COMMITTED_1);
            if (at < 0) {
                if (!may_skip)
                    fail_.fail(fmt("%s input frame %d: no commit from %.1f to %.1f us, the commit rule stores it",
                                   panel_name(panel_), frame, e.early / 1e6, e.late / 1e6));
                else if (may_commit)
                    commits_either++;
                else
                    skips_seen++;
                continue;
            }
            int bit = buffer == 1 ? StorePrediction::COMMITTED_1 : StorePrediction::COMMITTED_0;
            if (!may_commit)
                fail_.fail(fmt("%s input frame %d: commit at %.1f us, the commit rule does not store the frame",
                               panel_name(panel_), frame, at / 1e6));
            else if (buffer >= 0 && !(mask & bit))
                fail_.fail(fmt("%s input frame %d: committed in buffer %d at %.1f us, predicted buffer %d",
                               panel_name(panel_), frame, buffer, at / 1e6, buffer ? 0 : 1));
            else if (may_skip)
                commits_either++;
            else
                commits_seen++;
        }
        for (; pulses_checked_ < commits_.size() && commits_[pulses_checked_].first < upto; pulses_checked_++) {
            Time t = commits_[pulses_checked_].first;
            bool inside = false;
            for (auto& fe : prediction.commits)
                inside = inside || (t >= fe.second.early && t <= fe.second.late);
            if (!inside)
                fail_.fail(fmt("%s: commit at %.1f us, outside the commit window of every input frame", panel_name(panel_),
                               t / 1e6));
        }
        // the boundary window must hold the design's latch
        for (; latches_checked_ < latches_.size() && latches_[latches_checked_] < upto; latches_checked_++) {
            Time t = latches_[latches_checked_];
            Time nearest = -1;
            for (Time b : boundary_times_)
                if (nearest < 0 || std::llabs(b - t) < std::llabs(nearest - t))
                    nearest = b;
            double offset = double(t - nearest) / raster_.line_period_ps();
            latch_offset_min = std::min(latch_offset_min, offset);
            latch_offset_max = std::max(latch_offset_max, offset);
            if (std::fabs(offset) > boundary_window)
                fail_.fail(fmt("%s: decoder latch at %.1f us, %.2f lines from the boundary at the pins", panel_name(panel_),
                               t / 1e6, offset));
        }
    }

    const SentFrame* live_candidate(Time start) {
        const SentFrame* best = nullptr;
        for (auto& f : source_.sent) {
            // a frame whose line 0 arrives short has begun all the same
            bool begun = f.lines_sent > 0 || (f.short_lines.count(0) && f.start > 0);
            if (begun && f.start <= start + 100 * NS)
                best = &f;
        }
        if (best && start - best->start > Time(max_latency_lines * raster_.line_period_ps() + raster_.line_period_ps()))
            return nullptr;
        return best;
    }

private:
    void latency(const OutFrame& out, const SentFrame& in) {
        double line = raster_.line_period_ps();
        for (int y = 0; y < raster_.va; y++) {
            if (!in.delivered[size_t(y)])
                continue;
            double lag = double(out.line_start[size_t(y)] - in.line_start[y]) / line;
            latency_min = std::min(latency_min, lag);
            latency_max = std::max(latency_max, lag);
            if (lag > max_latency_lines)
                fail_.fail(fmt("%s output frame %d line %d: live latency %.2f lines", panel_name(panel_), out.index, y, lag));
        }
        double lag0 = double(out.line_start[0] - in.line_start[0]) / line;
        line0_lag_min = std::min(line0_lag_min, lag0);
        line0_lag_max = std::max(line0_lag_max, lag0);
    }

    // hold within two boundaries of a fault, live only after five good verdicts
    void check_mode_rules(const OutFrame& out, Time decide, char mode) {
        classify();
        Time previous = boundaries_.empty() ? -1 : boundaries_.back();
        boundaries_.push_back(decide);
        Time line = Time(raster_.line_period_ps());
        if (mode == 'L') {
            // a fault with a whole boundary interval to act must have been followed by five good verdicts
            Time settled = last_fault_before(previous);
            if (count_good(settled, decide) < 5)
                fail_.fail(fmt("%s output frame %d is live with %d good verdicts since the fault at %.1f us",
                               panel_name(panel_), out.index, count_good(settled, decide), settled / 1e6));
            // a crc, record or counter fault is known before the next boundary
            for (auto& f : faults_)
                if (f.strict && f.time > previous && f.time + 2 * line < decide)
                    fail_.fail(fmt("%s output frame %d is live after a fault at %.1f us before its boundary (%s)",
                                   panel_name(panel_), out.index, f.time / 1e6, f.why.c_str()));
            return;
        }
        // return to live
        Time lf = last_fault_before(decide);
        Time t5 = fifth_certain_good(lf, decide);
        if (t5 >= 0) {
            bool lost_clock = lf < 0;  // power-up lock
            for (auto& f : faults_)
                if (f.time == lf && f.clock_loss)
                    lost_clock = true;
            double period = raster_.frame_period_ps();
            Time deadline = t5 + Time((lost_clock ? 2 + lock_frames : 2) * period * 1.01);
            // an output reset that ends after the boundary before this frame restarts its raster
            // and decides the frame again at the restarted boundary, so it counts from its release
            for (Time t : relocks_)
                if (t < out.start)
                    deadline = std::max(deadline, t + Time((2 + lock_frames) * period * 1.01));
            if (decide > deadline)
                fail_.fail(fmt("%s output frame %d is not live %.1f frames after the fifth good verdict",
                               panel_name(panel_), out.index, double(decide - t5) / period));
        }
    }

    Time last_fault_before(Time t) const {
        Time best = -1;
        for (auto& f : faults_)
            if (f.time < t && f.time > best)
                best = f.time;
        return best;
    }

    int count_good(Time from, Time to) const {
        int n = 0;
        for (auto& v : verdicts_)
            if (v.seen && v.time > from && v.time < to) {
                if (v.possibly_good)
                    n++;
                else if (v.certain)
                    n = 0;
            }
        return n;
    }

    bool good_since(Time from, Time to) const { return count_good(from, to) >= 5; }

    Time fifth_certain_good(Time from, Time to) const {
        int n = 0;
        for (auto& v : verdicts_)
            if (v.seen && v.time > from && v.time < to) {
                if (v.possibly_good && v.certain) {
                    if (++n == 5)
                        return v.time;
                } else
                    n = 0;
            }
        return -1;
    }

    void dump_first_difference(const OutFrame& out, const SentFrame* live, const std::vector<Candidate>& holds) {
        for (int y = 0; y < raster_.va; y++) {
            bool differs = !live;
            if (live)
                for (int x = 0; x < raster_.ha; x++)
                    if (out.picture.at(x, y) != live->picture.at(x, y))
                        differs = true;
            if (!differs)
                continue;
            dump_picture_line(out.picture, y, "output");
            if (live)
                dump_picture_line(live->picture, y, "input");
            for (auto& h : holds)
                if (h.picture)
                    dump_picture_line(*h.picture, y, h.name.c_str());
            return;
        }
    }

    int panel_;
    Raster raster_;
    PanelSource& source_;
    Failures& fail_;
    std::vector<std::pair<Time, SlotTable>> slot_history_;
    std::vector<std::pair<Time, std::shared_ptr<IconStore>>> icon_history_;
    std::vector<Fault> faults_;
    std::vector<Time> store_resets_;
    std::vector<std::pair<Time, int>> commits_;
    std::vector<Time> latches_, boundary_times_, output_resets_;
    std::vector<std::pair<Time, Time>> control_resets_;
    std::set<int> cross_checked_;
    size_t pulses_checked_ = 0, latches_checked_ = 0;
    std::vector<Time> relocks_;
    std::vector<std::pair<Time, bool>> alignment_;
    std::vector<std::pair<Time, Time>> exempt_;
    std::vector<std::pair<Time, Time>> cuts_;
    std::vector<Time> overruns_;
    bool prev_exempt_ = false;
    std::vector<Corruption> corruptions_;
    std::vector<Verdict> verdicts_;
    std::deque<uint32_t> history_;
    size_t classified_ = 0;
    std::map<std::pair<int, bool>, std::shared_ptr<Picture>> decoded_;
    std::vector<std::shared_ptr<Picture>> limp_pictures_;
    std::vector<Time> boundaries_;
    OutFrame prev_;
    bool prev_valid_ = false;
    std::vector<Time> frame_starts_;
    std::vector<PatternEvent> pattern_events_;
    std::vector<std::pair<Time, bool>> hold_history_;
    std::vector<Time> output_releases_;
};

}
