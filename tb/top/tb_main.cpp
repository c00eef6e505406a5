#include "scoreboard.h"
#include "scenario.h"
#include "sram_model.h"
#include "spi_master.h"
#include "../../model/limp.h"
#include "../../model/bringup.h"
#include "bringup.h"

#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <algorithm>
#include <chrono>
#include <memory>
#include <numeric>
#include <set>

#ifndef TB_CI_RASTER
#define TB_CI_RASTER 1
#endif

using namespace tb;

namespace {

enum Domain { D_CTRL, D_CODEC, D_SRAM, D_OUT_CL, D_OUT_HUD, D_RX_CL, D_RX_HUD, DOMAINS };
const char* domain_names[DOMAINS] = {"ctrl", "codec", "sram", "out_cl", "out_hud", "rx_cl", "rx_hud"};

// register map of the control chapter
struct RegisterMap {
    uint32_t slot_base[2] = {0x001000, 0x001100};
    uint32_t icon_base = 0x010000;
    uint32_t usercode = 0x000014;
    uint32_t reboot = 0x000018;
    uint32_t status[2] = {0x000100, 0x000200};
    uint32_t reboot_key = 0x52424F54;
    uint32_t lh_command = 0x000020, lh_crc = 0x000024, lh_status = 0x000028, lh_data = 0x200000;
    uint32_t bt_command = 0x000030, bt_status = 0x000034, bt_results[2] = {0x000040, 0x000050};
    uint32_t bt_key = 0x4254;
    uint32_t pattern[2] = {0x000120, 0x000220}, pattern_colour[2] = {0x000124, 0x000224};
    uint32_t signature[2] = {0x000128, 0x000228};
};

// cause bits 15 to 8 of LH_STATUS, then the two board test causes in bits 24 and 25
const char* limp_causes[10] = {"gap", "repeat", "overrun", "not_free", "short", "crc", "overflow", "sram_reset",
                               "bt_started", "bt_running"};

int limp_cause_bit(const std::string& name) {
    for (int b = 0; b < 10; b++)
        if (name == limp_causes[b])
            return b;
    return -1;
}

// what LH_STATUS should read, from the loads and resets that the testbench made
struct LimpModel {
    bool loading = false;
    int load = -1, panel = 0, target = 0;
    unsigned causes = 0;
    bool valid[2] = {};
    int index[2] = {};

    // bits that the model knows: loading, panel, target, causes, valid and valid index
    void expected(uint32_t& value, uint32_t& mask) const {
        value = uint32_t(loading) | (causes & 0xFF) << 8 | (causes >> 8 & 3) << 24;
        mask = 0x1 | 0xFF00 | 0x3000000;
        if (load >= 0) {
            value |= uint32_t(panel) << 2 | uint32_t(target) << 3;
            mask |= 0x4 | 0x8;
        }
        for (int p = 0; p < 2; p++) {
            value |= uint32_t(valid[p]) << (16 + 4 * p);
            mask |= 1u << (16 + 4 * p);
            if (valid[p]) {
                value |= uint32_t(index[p]) << (17 + 4 * p);
                mask |= 1u << (17 + 4 * p);
            }
        }
    }
};

// one load of the limp-home sequence
struct LimpLoad {
    int line = 0, panel = 0;
    Time at = -1;
    bool chained = false;       // starts when the load before it ends
    int chunk = 256, reads = 1;
    uint32_t seed = 1;
    std::string fault = "none", expect;
    bool sync = false;          // commit right after an output boundary of the panel

    int target = 0, picture = -1;
    cdb::LimpStream stream;
    std::vector<std::pair<uint32_t, std::vector<uint8_t>>> transfers;  // offset and bytes
    size_t next = 0;
    int fault_transfer = -1;
    unsigned fault_cause = 0;
    Time begun = -1, start_done = -1, free_at = -1, data_end = -1, commit_done = -1, end = -1;
    int polls = 0, reads_checked = 0;
    bool committed = false, cancelled = false, finished = false;
    std::string outcome;
};

// a limp-home frame written straight into the sram models, with the loader's end
// state set after the power-up control reset, as a committed load leaves them
struct LimpPreload {
    int line = 0, panel = 0, index = 0;
    uint32_t seed = 1;
    bool wrong_index = false;   // the loader gets the other index than the one written
    int picture = -1;
    size_t words = 0;
    Time set = -1;
    bool checked = false;
    int state = -1;
};

// what BT_STATUS should read, from the commands and resets that the testbench made
struct BoardTestModel {
    enum { NONE, RUNNING, DONE, ABORTED };
    int state[2] = {};
    bool pass[2] = {};
    int seen[2] = {};      // 1 entering, 2 running, as the polls saw it
    unsigned causes = 0;   // bits 19 to 16
    bool busy() const { return state[0] == RUNNING || state[1] == RUNNING; }
};

// one board test: an optional planted fault, the start, polls until every started
// bank is done or aborted, then the result registers against the march prediction
struct BoardTest {
    int line = 0;
    Time at = -1;
    bool chained = false;
    int trigger_panel = -1, trigger_frame = 0, trigger_line = 0;
    double trigger_us = 0;     // the start write ends this long after the source line
    int banks = 0;
    uint32_t key = 0x4254;
    SramFault fault;
    int fault_bank = -1;
    double stop_us = -1;       // stop this long after the start
    std::string expect;        // pass, fail, aborted, cleared, refused[:causes]
    unsigned expect_causes = 0;

    MarchPrediction prediction[2];
    Time begun = -1, start_done = -1, target_end = -1, last_busy = -1, end = -1;
    int polls = 0;
    bool accepted = false, finished = false;
    std::string outcome;
    std::string detail;
};

struct SignaturePlan {
    int line = 0, panel = 0, count = 1;
    Time at = 0;
    double every_us = 0;
    bool sync = false;
    double sweep_ns = 0;
    int source = -1, drawn = -1;
    bool record = false, model = false;
    int issued = 0;
    Time after = 0;
};

struct SignatureRead {
    int plan = 0, panel = 0, index = 0;
    Time capture = -1, done = -1, target = -1;
    uint32_t word = 0, crc = 0;
};

// the usercode that synthesis and the pack step take from the same file
bool release_usercode(uint32_t& value) {
    std::ifstream in("rtl/top/release.vh");
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream words(line);
        std::string define, name, literal;
        if (words >> define >> name >> literal && define == "`define" && name == "BRIDGE_USERCODE" &&
            literal.rfind("32'h", 0) == 0) {
            literal.erase(std::remove(literal.begin(), literal.end(), '_'), literal.end());
            value = uint32_t(std::stoul(literal.substr(4), nullptr, 16));
            return true;
        }
    }
    return false;
}

struct Action {
    Time time;
    std::function<void()> run;
};

struct LineAction {
    int panel, frame, line;
    bool done;
    std::function<void()> run;
};

// receiver training: lane skews and wiring faults at the source, the probed training
// status, the verdict causes and the random bits of the IDDR71B aperture model
class TrainingChecks {
public:
    static bool handles(const std::string& k) {
        static const std::set<std::string> keys = {"lane_skew", "lane_drift", "lane_swap", "bit_reverse",
                                                   "beyond_budget", "pattern_errors", "causes", "centred",
                                                   "return_after", "recentred"};
        return keys.count(k) != 0;
    }

    std::string command(const Command& c, int panel, PanelSource& source) {
        auto& a = c.args;
        const std::string& k = c.keyword;
        auto link_of = [&](const std::string& w) {
            int link = w == "A" ? 0 : w == "B" ? 1 : -1;
            return link < source.links() ? link : -1;
        };
        auto lane_of = [&](const std::string& w, int link) {
            if (w == "clock")
                return link == 1 ? 4 : -1;
            int lane = int(to_long(w));
            return lane >= 0 && lane < 4 ? lane : -1;
        };
        if (k == "lane_skew" || k == "lane_drift" || k == "lane_swap" || k == "bit_reverse") {
            int link = link_of(a[1]);
            if (link < 0)
                return fmt("line %d: no link '%s' on %s", c.line, a[1].c_str(), panel_name(panel));
            int lane = lane_of(a[2], link);
            if (lane < 0)
                return fmt("line %d: no lane '%s' on link %s", c.line, a[2].c_str(), a[1].c_str());
            if (k == "lane_skew")
                source.set_lane_skew(link, lane, skew_ns(a[3], skew_budget_ns(panel, link, lane == 4 ? 0 : lane)) * 1000);
            else if (k == "lane_drift") {
                LaneDrift d;
                d.link = link;
                d.lane = lane;
                d.step_ps = to_double(a[3]);
                d.from_frame = int(to_long(a[4]));
                d.to_frame = int(to_long(a[5]));
                source.add_drift(d);
            } else {
                // lane 2 and bit 6 of lane 3 carry the sync bits, which the fast training already checks
                int other = k == "lane_swap" ? lane_of(a[3], link) : lane;
                if (lane > 1 || other < 0 || other > 1)
                    return fmt("line %d: lane faults are for lanes 0 and 1", c.line);
                LaneFault& f = source.lane_fault(link);
                f.from_frame = int(to_long(a[k == "lane_swap" ? 4 : 3]));
                if (k == "lane_swap")
                    std::swap(f.map[lane], f.map[other]);
                else
                    f.reversed = uint8_t(f.reversed | 1u << lane);
            }
            return "";
        }
        if (k == "beyond_budget") {
            source.set_beyond_budget(a.size() > 1 ? int(to_long(a[1])) : 0);
            return "";
        }
        if (k == "causes" && cause_bit(a[1]) < 0)
            return fmt("line %d: unknown cause '%s'", c.line, a[1].c_str());
        if (k == "recentred" && (link_of(a[1]) < 0 || lane_of(a[2], link_of(a[1])) < 0))
            return fmt("line %d: no lane %s %s", c.line, a[1].c_str(), a[2].c_str());
        checks_.push_back({c, panel});
        if (k == "pattern_errors" || k == "centred" || k == "recentred")
            status_needed_ = true;
        return "";
    }

    void observe(Time t, const Vtb_top& d) {
        status_probed_ = d.rx_status_probed;
        for (int p = 0; p < 2; p++) {
            Panel& x = panel_[p];
            bool v = (d.verdict_valid >> p) & 1;
            if (v && !x.verdict_q) {
                bool good = (d.verdict_good >> p) & 1;
                unsigned cause = unsigned(d.verdict_cause >> (5 * p)) & 31;
                x.verdicts.push_back({t, good});
                for (int b = 0; b < 5; b++)
                    if (cause >> b & 1) {
                        x.causes[b]++;
                        if (x.centred_q)
                            x.causes_centred[b]++;
                    }
            }
            x.verdict_q = v;
            bool al = (d.aligned >> p) & 1;
            if (al != x.aligned_q) {
                if (al)
                    x.aligned_rises.push_back(t);
                else
                    x.verdicts.push_back({t, false});
            }
            x.aligned_q = al;
            bool h = (d.sv_hold >> p) & 1;
            if (h != x.hold_q && !h)
                x.live_starts.push_back(t);
            if (h != x.hold_q && h && !x.live_starts.empty())
                x.returns_due = true;
            if (h != x.hold_q && !h && x.returns_due) {
                x.returns.push_back(t);
                x.returns_due = false;
            }
            x.hold_q = h;
            bool pe = (d.pattern_error >> p) & 1;
            if (pe && !x.pattern_q)
                x.pattern_errors++;
            x.pattern_q = pe;
            bool c = (d.lanes_centred >> p) & 1;
            if (c && !x.centred_q)
                x.centred_rises.push_back(t);
            x.centred_q = c;
        }
    }

    // working taps of every DELAYF of a panel, taken at each line 0 of its source, when
    // no sweep or probe is moving them
    void frame_start(int panel, Time t) {
        Panel& x = panel_[panel];
        const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
        std::map<std::string, int> taps;
        if (scopes)
            for (auto& entry : *scopes) {
                const VerilatedVar* v = entry.second->varFind("taps");
                std::string name = entry.first;
                std::string key = panel ? ".u_rx_hud." : ".u_rx_cl.";
                auto at = name.find(key);
                if (!v || !v->datap() || at == std::string::npos)
                    continue;
                taps[name.substr(at + key.size())] = *static_cast<const int32_t*>(v->datap());
            }
        x.taps.push_back({t, x.centred_q, taps});
    }

    void finish(Failures& fail) {
        read_random_bits(fail);
        if (status_needed_ && !status_probed_)
            fail.fail("the receivers' pattern_error and lanes_centred are not probed in this build");
        for (auto& check : checks_) {
            const Command& c = check.command;
            Panel& x = panel_[check.panel];
            const char* name = panel_name(check.panel);
            if (c.keyword == "pattern_errors") {
                long least = to_long(c.args[1]);
                long most = c.args.size() > 2 ? to_long(c.args[2]) : -1;
                if (x.pattern_errors < least || (most >= 0 && x.pattern_errors > most))
                    fail.fail(fmt("%s: %d pattern_error pulses, %s expected", name, x.pattern_errors,
                                  most < 0 ? fmt("at least %ld", least).c_str() : fmt("%ld to %ld", least, most).c_str()));
            } else if (c.keyword == "causes") {
                // once the lanes are centred where the status is probed, else from the start
                int b = cause_bit(c.args[1]);
                int count = status_probed_ ? x.causes_centred[b] : x.causes[b];
                if (status_probed_ && x.centred_rises.empty())
                    fail.fail(fmt("%s: no verdict after lanes_centred to count causes in", name));
                else if (count > to_long(c.args[2]))
                    fail.fail(fmt("%s: %d verdicts with the %s cause%s, at most %ld allowed", name, count,
                                  c.args[1].c_str(), status_probed_ ? " after lanes_centred" : "", to_long(c.args[2])));
            } else if (c.keyword == "centred") {
                long most = c.args.size() > 1 ? to_long(c.args[1]) : -1;
                if (x.centred_rises.empty() || !x.centred_q)
                    fail.fail(fmt("%s: lanes_centred %s at the end of the run", name,
                                  x.centred_rises.empty() ? "never rose" : "is low"));
                else if (most >= 0 && long(x.centred_rises.size()) > most)
                    fail.fail(fmt("%s: lanes_centred rose %zu times, at most %ld expected", name, x.centred_rises.size(),
                                  most));
            } else if (c.keyword == "recentred") {
                // a lane's working tap at the last frame start against the first with the lanes centred
                std::string lane = fmt("%s.g_lane[%s].u_delay", c.args[1] == "A" ? "u_link_a" : "g_link_b.u_link_b",
                                       c.args[2].c_str());
                const std::map<std::string, int>* first = nullptr;
                for (auto& snapshot : x.taps)
                    if (snapshot.centred && !first)
                        first = &snapshot.taps;
                if (!first || !first->count(lane) || !x.taps.back().taps.count(lane)) {
                    fail.fail(fmt("%s: no tap of %s with the lanes centred", name, lane.c_str()));
                    continue;
                }
                int moved = std::abs(x.taps.back().taps.at(lane) - first->at(lane));
                if (moved < to_long(c.args[3]))
                    fail.fail(fmt("%s: %s moved %d taps once centred, at least %ld expected", name, lane.c_str(), moved,
                                  to_long(c.args[3])));
            } else if (c.keyword == "return_after") {
                long want = to_long(c.args[1]);
                if (x.returns.empty())
                    fail.fail(fmt("%s: no return to live to count good verdicts for", name));
                for (Time r : x.returns) {
                    int good = good_before(x, r);
                    if (good != want)
                        fail.fail(fmt("%s: live again at %.1f us after %d good verdicts, %ld expected", name, r / 1e6,
                                      good, want));
                }
            }
        }
    }

    void report(const PanelSource* const source[2]) const {
        for (int p = 0; p < 2; p++) {
            const Panel& x = panel_[p];
            std::string groups;
            for (auto& g : x.random_groups)
                groups += fmt("%s%s %ld in %d", groups.empty() ? "" : ", ", g.first.c_str(), g.second.first, g.second.second);
            std::printf("  %s random bits of the IDDR71B aperture model %ld in %d instances (%s)\n", panel_name(p),
                        x.random_bits, x.instances, groups.c_str());
            std::printf("  %s lane offsets from their reference and budgets in ns:%s\n", panel_name(p),
                        source[p]->reference_offsets().c_str());
            std::printf("  %s verdict causes timing %d, record %d, crc %d, stuck %d, incomplete %d, after lanes_centred "
                        "%d, %d, %d, %d, %d\n", panel_name(p), x.causes[0], x.causes[1], x.causes[2], x.causes[3],
                        x.causes[4], x.causes_centred[0], x.causes_centred[1], x.causes_centred[2], x.causes_centred[3],
                        x.causes_centred[4]);
            if (!status_probed_) {
                std::printf("  %s pattern_error and lanes_centred not probed\n", panel_name(p));
                continue;
            }
            std::string rises;
            for (Time t : x.centred_rises) {
                Time aligned = -1;
                for (Time a : x.aligned_rises)
                    if (a <= t)
                        aligned = a;
                rises += aligned < 0 ? fmt(" %.1f", t / 1e6) : fmt(" %.1f (%.1f after aligned)", t / 1e6, (t - aligned) / 1e6);
            }
            std::printf("  %s %d pattern_error pulses, lanes_centred rose at (us)%s\n", panel_name(p), x.pattern_errors,
                        rises.c_str());
            std::string taps;
            if (!x.taps.empty())
                for (auto& lane : x.taps.back().taps)
                    taps += fmt(" %s %d", lane.first.substr(0, lane.first.rfind(".u_delay")).c_str(), lane.second);
            std::printf("  %s DELAYF taps at the last frame start%s\n", panel_name(p), taps.c_str());
        }
    }

private:
    struct Check {
        Command command;
        int panel;
    };
    struct Panel {
        std::vector<std::pair<Time, bool>> verdicts;  // alignment losses count as bad
        int causes[5] = {}, causes_centred[5] = {};
        std::vector<Time> aligned_rises, centred_rises, live_starts, returns;
        int pattern_errors = 0;
        struct Taps {
            Time time;
            bool centred;
            std::map<std::string, int> taps;
        };
        std::vector<Taps> taps;
        long random_bits = 0;
        int instances = 0;
        std::map<std::string, std::pair<long, int>> random_groups;
        bool verdict_q = false, aligned_q = false, hold_q = true, pattern_q = false, centred_q = false;
        bool returns_due = false;
    };

    // a skew in ns, or a multiple of the lane's budget (budget, -budget, 0.5*budget)
    static double skew_ns(const std::string& w, double budget) {
        auto at = w.find("budget");
        if (at == std::string::npos)
            return to_double(w);
        std::string factor = w.substr(0, at);
        if (!factor.empty() && factor.back() == '*')
            factor.pop_back();
        double f = factor.empty() || factor == "+" ? 1.0 : factor == "-" ? -1.0 : to_double(factor);
        return f * budget;
    }

    static int cause_bit(const std::string& w) {
        static const char* names[5] = {"timing", "record", "crc", "stuck", "incomplete"};
        for (int b = 0; b < 5; b++)
            if (w == names[b])
                return b;
        return -1;
    }

    static int good_before(const Panel& x, Time t) {
        int good = 0;
        for (auto& v : x.verdicts) {
            if (v.first >= t)
                break;
            good = v.second ? good + 1 : 0;
        }
        return good;
    }

    // every IDDR71B instance is a scope with its own count; the cluster captures nine
    // lanes (link b with its clock lane) and the hud four
    void read_random_bits(Failures& fail) {
        const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
        if (scopes)
            for (auto& entry : *scopes) {
                const VerilatedVar* v = entry.second->varFind("random_bits");
                if (!v)
                    continue;
                std::string name = entry.first;
                int p = name.find(".u_rx_cl.") != std::string::npos ? 0 : name.find(".u_rx_hud.") != std::string::npos ? 1 : -1;
                if (p < 0 || !v->datap()) {
                    fail.fail(fmt("random bit counter of %s cannot be read", name.c_str()));
                    continue;
                }
                long bits = long(*static_cast<const int32_t*>(v->datap()));
                std::string rest = name.substr(name.find(p ? ".u_rx_hud." : ".u_rx_cl.") + (p ? 10 : 9));
                std::string group = rest.substr(0, rest.find('.'));
                panel_[p].random_bits += bits;
                panel_[p].instances++;
                panel_[p].random_groups[group].first += bits;
                panel_[p].random_groups[group].second++;
            }
        const int expected[2] = {9, 4};
        for (int p = 0; p < 2; p++)
            if (panel_[p].instances != expected[p])
                fail.fail(fmt("%s: random bit counters read from %d IDDR71B instances, %d expected", panel_name(p),
                              panel_[p].instances, expected[p]));
    }

    std::vector<Check> checks_;
    Panel panel_[2];
    bool status_needed_ = false, status_probed_ = false;
};

class Bench {
public:
    explicit Bench(const Scenario& sc) : scenario_(sc) {}

    bool run() {
        for (auto& c : scenario_.commands)
            if (c.keyword == "raster" && c.args[0] != raster_name(TB_CI_RASTER))
                return setup_error(fmt("line %d: the scenario needs the %s raster build", c.line, c.args[0].c_str()));
        for (int p = 0; p < 2; p++)
            raster_[p] = raster_for(p, TB_CI_RASTER);

        uint64_t seed = 1;
        for (auto& c : scenario_.commands)
            if (c.keyword == "seed")
                seed = uint64_t(to_long(c.args[0]));
        rng_ = Rng(seed);
        seed_ = uint32_t(seed);

        // flip-flops and block rams start at zero after configuration, as on the device
        int random_init = 0;
        for (auto& c : scenario_.commands)
            if (c.keyword == "random_init")
                random_init = int(to_long(c.args[0]));
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(random_init ? 2 : 0);
        context_->randSeed(int(seed));
        top_ = std::make_unique<Vtb_top>(context_.get(), "top");
        if (context_->timeprecision() != -12)
            return setup_error(fmt("simulation precision is 1e%d s, the harness needs 1 ps", context_->timeprecision()));

        for (int p = 0; p < 2; p++) {
            source_[p] = std::make_unique<PanelSource>(p, raster_[p], seed);
            source_[p]->set_ppm(0, 60, 1500);
            receiver_[p] = std::make_unique<PanelReceiver>(p, raster_[p]);
            board_[p] = std::make_unique<Scoreboard>(p, raster_[p], *source_[p], fail_);
            board_[p]->overrun_allowed = TB_CI_RASTER == 1;
        }
        sram_[0] = std::make_unique<SramModel>("SRAM A", 21, seed * 3 + 1);
        sram_[1] = std::make_unique<SramModel>("SRAM B", 21, seed * 3 + 2, false);
        for (int b = 0; b < 2; b++)
            sram_[b]->on_write = [this, b](Time t, uint32_t addr) { latched_write(b, t, addr); };

        Time frame = Time(raster_[CLUSTER].frame_period_ps());
        Time end = 0;
        Time start = 20 * US;
        if (!apply_commands(start, end))
            return false;
        if (end == 0)
            end = start + 12 * frame;
        for (int p = 0; p < 2; p++) {
            // a source started later keeps its link clock low until then
            Time begin = input_start_[p] == -1 ? start + p * 3 * US : input_start_[p];
            if (begin >= 0)
                source_[p]->start(begin);
            judge_from_alignment_[p] = source_[p]->clean_at_fast_training(judge_offsets_[p]);
        }

        auto wall = std::chrono::steady_clock::now();
        loop(end);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
        finish();
        report(seconds);
        return fail_.count == 0;
    }

    Failures fail_;

private:
    bool setup_error(const std::string& e) {
        fail_.fail(e);
        return false;
    }

    // scenario commands to settings and timed actions
    bool apply_commands(Time start, Time& end) {
        Time frame = Time(raster_[CLUSTER].frame_period_ps());
        auto panels = [&](const std::string& w) -> std::vector<int> {
            if (w == "cl")
                return {CLUSTER};
            if (w == "hud")
                return {HUD};
            if (w == "all")
                return {CLUSTER, HUD};
            return {};
        };
        auto at_us = [&](const std::string& w) { return start + Time(to_double(w) * 1e6); };
        for (auto& c : scenario_.commands) {
            auto& a = c.args;
            const std::string& k = c.keyword;
            std::vector<int> ps = panels(a[0]);
            bool panel_command = k != "run_frames" && k != "seed" && k != "raster" && k != "osc_ppm" && k != "skew" &&
                                 k != "jitter" && k != "icon" && k != "reset" && k != "random_init" &&
                                 k != "spi_write" && k != "reboot" && k != "usercode_read" && k != "limp_status" &&
                                 k != "sram_phase" && k != "board_test" && k != "bt_faults" && k != "bt_command" &&
                                 k != "bt_status";
            if (panel_command && ps.empty())
                return setup_error(fmt("line %d: unknown panel '%s'", c.line, a[0].c_str()));
            try {
                if (k == "run_frames")
                    end = start + Time(to_double(a[0]) * double(frame));
                else if (k == "seed" || k == "raster" || k == "random_init") {
                } else if (k == "ppm") {
                    for (int p : ps)
                        source_[p]->set_ppm(to_double(a[1]), a.size() > 2 ? to_double(a[2]) : 0,
                                            a.size() > 3 ? to_double(a[3]) : 0);
                } else if (k == "osc_ppm")
                    osc_ppm_ = to_double(a[0]);
                else if (k == "skew") {
                    for (int p = 0; p < 2; p++)
                        source_[p]->set_skew(to_double(a[0]));
                } else if (k == "jitter") {
                    for (int p = 0; p < 2; p++)
                        source_[p]->set_jitter(to_double(a[0]));
                } else if (k == "counters") {
                    for (int p : ps)
                        source_[p]->set_counter_repeat(int(to_long(a[2])));
                } else if (k == "crc_bad") {
                    for (int p : ps)
                        source_[p]->control(int(to_long(a[1]))).crc_bad = true;
                } else if (k == "record_bad") {
                    for (int p : ps)
                        source_[p]->control(int(to_long(a[1]))).record_bad = true;
                } else if (k == "counter") {
                    for (int p : ps) {
                        auto& f = source_[p]->control(int(to_long(a[1])));
                        f.has_counter = true;
                        f.counter = uint32_t(to_long(a[2]));
                    }
                } else if (k == "short_line") {
                    int beats = a.size() > 3 ? int(to_long(a[3])) : 1;
                    for (int p : ps) {
                        int line = int(to_long(a[2]));
                        if (line < 0 || line >= raster_[p].va || beats < 1 || beats >= raster_[p].beats())
                            return setup_error(fmt("line %d: short_line takes a picture line of %s and 1 to %d beats",
                                                   c.line, panel_name(p), raster_[p].beats() - 1));
                        source_[p]->control(int(to_long(a[1]))).short_lines[line] = beats;
                    }
                } else if (k == "drop_lines") {
                    for (int p : ps) {
                        auto& f = source_[p]->control(int(to_long(a[1])));
                        f.drop_line = int(to_long(a[2]));
                        f.drop_count = int(to_long(a[3]));
                    }
                } else if (k == "clock_stop" || k == "video_stop") {
                    for (int p : ps) {
                        LinkStop s;
                        s.frame = int(to_long(a[1]));
                        s.line = int(to_long(a[2]));
                        s.beat = k == "clock_stop" ? int(to_long(a[3])) : 0;
                        s.duration = Time(to_double(a[k == "clock_stop" ? 4 : 3]) * 1e6);
                        s.clock = k == "clock_stop";
                        source_[p]->add_stop(s);
                    }
                } else if (k == "icon") {
                    icon_command(int(to_long(a[0])), int(to_long(a[1])), int(to_long(a[2])), start);
                } else if (k == "slot") {
                    for (int p : ps) {
                        Slot s;
                        s.x = int(to_long(a[2]));
                        s.y = int(to_long(a[3]));
                        s.icon = int(to_long(a[4]));
                        s.rgb = uint32_t(std::stoul(a[5], nullptr, 16));
                        s.enable = to_long(a[6]) != 0;
                        int index = int(to_long(a[1]));
                        Time t = a.size() > 7 ? at_us(a[7]) : start;
                        actions_.push_back({t, [this, p, index, s] { slot_write(p, index, s); }});
                    }
                } else if (k == "slot_line") {
                    // when the source reaches a line, so the write lands at a known place of the scan
                    for (int p : ps) {
                        Slot s;
                        s.x = int(to_long(a[2]));
                        s.y = int(to_long(a[3]));
                        s.icon = int(to_long(a[4]));
                        s.rgb = uint32_t(std::stoul(a[5], nullptr, 16));
                        s.enable = to_long(a[6]) != 0;
                        int index = int(to_long(a[1]));
                        line_actions_.push_back({p, int(to_long(a[7])), int(to_long(a[8])), false,
                                                 [this, p, index, s] { slot_write(p, index, s); }});
                    }
                } else if (k == "telltale_random") {
                    for (int p : ps) {
                        int count = int(to_long(a[1]));
                        Time from = at_us(a[2]), to = at_us(a[3]);
                        for (int n = 0; n < count; n++) {
                            Time t = from + Time(rng_.uniform() * double(to - from));
                            Slot s;
                            s.enable = true;
                            s.icon = rng_.range(0, 1);
                            s.x = rng_.range(-8, raster_[p].ha - 8) & 0x7FF;
                            if (s.x > raster_[p].ha)
                                s.x = 0;
                            s.y = rng_.range(0, raster_[p].va - 4);
                            s.rgb = rng_.u32() & 0xFFFFFF;
                            int index = rng_.range(0, 31);
                            actions_.push_back({t, [this, p, index, s] { slot_write(p, index, s); }});
                        }
                    }
                } else if (k == "telltale_row") {
                    // all 32 slots side by side on one row, overlapping where 32 icons exceed the width
                    for (int p : ps) {
                        Time t = at_us(a[1]);
                        int y = int(to_long(a[2])), icon = int(to_long(a[3]));
                        uint32_t rgb = uint32_t(std::stoul(a[4], nullptr, 16));
                        int span = raster_[p].ha - 64;
                        actions_.push_back({t, [this, p, y, icon, rgb, span] {
                            for (int index = 0; index < 32; index++) {
                                Slot s;
                                s.enable = true;
                                s.icon = icon;
                                s.x = index * span / 31;
                                s.y = y;
                                s.rgb = (rgb + uint32_t(index) * 0x070509u) & 0xFFFFFF;
                                slot_write(p, index, s);
                            }
                        }});
                    }
                } else if (k == "telltale_latency") {
                    for (int p : ps)
                        latency_on_[p] = true;
                } else if (k == "reset") {
                    int d = -1;
                    for (int i = 0; i < DOMAINS; i++)
                        if (a[0] == domain_names[i])
                            d = i;
                    if (d < 0)
                        return setup_error(fmt("line %d: unknown domain '%s'", c.line, a[0].c_str()));
                    Time t = at_us(a[1]);
                    Time length = Time(to_double(a[2]) * 1e6);
                    // an LH_STATUS read in the first control cycle after the reset ends, and
                    // whether a limp-home load must be running when it asserts
                    int access = 0;
                    if (a.size() > 3) {
                        if (a[3] != "status" || (a.size() > 4 && a[4] != "load" && a[4] != "idle" && a[4] != "bt"))
                            return setup_error(fmt("line %d: reset takes 'status' and then 'load', 'idle' or 'bt'", c.line));
                        access = a.size() > 4 ? (a[4] == "load" ? 2 : 3) : 1;
                    }
                    if (a.size() > 4 && a[3] == "status" && a[4] == "bt")
                        access = 4;
                    actions_.push_back({t, [this, d, t, length, access] {
                        domain_reset(d, t, length);
                        if (access)
                            reset_access(d, t, access);
                    }});
                    actions_.push_back({t + length, [this, d] { force_ &= uint8_t(~(1u << d)); }});
                } else if (k == "corrupt") {
                    for (int p : ps) {
                        int slice = int(to_long(a[1])), line = int(to_long(a[2])), word = int(to_long(a[3]));
                        Time t = at_us(a[4]);
                        actions_.push_back({t, [this, p, slice, line, word, t] { corrupt(p, slice, line, word, t); }});
                    }
                } else if (k == "spi_write") {
                    uint32_t addr = uint32_t(std::stoul(a[1], nullptr, 0));
                    uint32_t value = uint32_t(std::stoul(a[2], nullptr, 0));
                    actions_.push_back({at_us(a[0]), [this, addr, value] { spi_.write32(addr, value, now_); }});
                } else if (k == "reboot") {
                    // the key twice, in two transactions
                    if (reboot_planned_)
                        return setup_error(fmt("line %d: at most one reboot request per scenario", c.line));
                    reboot_planned_ = true;
                    actions_.push_back({at_us(a[0]), [this] {
                        spi_.write32(map_.reboot, map_.reboot_key, now_,
                                     [this](const std::vector<uint8_t>&, Time done) { first_key_done_ = done; });
                        spi_.write32(map_.reboot, map_.reboot_key, now_,
                                     [this](const std::vector<uint8_t>&, Time done) { second_key_done_ = done; });
                    }});
                } else if (k == "usercode_read") {
                    if (!release_usercode(usercode_))
                        return setup_error(fmt("line %d: no BRIDGE_USERCODE in rtl/top/release.vh", c.line));
                    usercode_planned_++;
                    actions_.push_back({at_us(a[0]), [this] {
                        spi_.read32(map_.usercode, now_, [this](uint32_t value, Time done) {
                            usercode_log_.push_back(fmt(" %.1f:%08x", done / 1e6, value));
                            if (value != usercode_)
                                fail_.fail(fmt("USERCODE read %08x at %.1f us, the release is %08x", value, done / 1e6,
                                               usercode_));
                        });
                    }});
                } else if (k == "status_read") {
                    // pattern_fault, bits 18 to 16 of CL_STATUS or HUD_STATUS, against a mask and value
                    uint32_t mask = uint32_t(std::stoul(a[2], nullptr, 0));
                    uint32_t want = uint32_t(std::stoul(a[3], nullptr, 0));
                    if (mask > 7 || (want & ~mask))
                        return setup_error(fmt("line %d: status_read takes a mask and value of bits 18 to 16", c.line));
                    for (int p : ps) {
                        status_planned_++;
                        actions_.push_back({at_us(a[1]), [this, p, mask, want] {
                            spi_.read32(map_.status[p], now_, [this, p, mask, want](uint32_t value, Time done) {
                                uint32_t fault = (value >> 16) & 7;
                                status_log_.push_back(fmt(" %s %.1f:%08x", panel_name(p), done / 1e6, value));
                                if ((fault & mask) != want)
                                    fail_.fail(fmt("%s status read %08x at %.1f us, pattern_fault %u, expected %u under mask %u",
                                                   panel_name(p), value, done / 1e6, fault, want, mask));
                            });
                        }});
                    }
                } else if (k == "input") {
                    for (int p : ps)
                        input_start_[p] = a[1] == "off" ? -2 : at_us(a[1]);
                } else if (k == "limp_load") {
                    if (ps.size() != 1)
                        return setup_error(fmt("line %d: a limp-home load is for one panel", c.line));
                    LimpLoad l;
                    l.line = c.line;
                    l.panel = ps[0];
                    l.chained = a[1] == "next";
                    if (!l.chained)
                        l.at = at_us(a[1]);
                    else if (loads_.empty())
                        return setup_error(fmt("line %d: no load before this one", c.line));
                    l.seed = uint32_t(loads_.size() + 1 + seed_ * 7);
                    for (size_t i = 2; i < a.size(); i++) {
                        auto eq = a[i].find('=');
                        std::string key = a[i].substr(0, eq), value = eq == std::string::npos ? "" : a[i].substr(eq + 1);
                        if (key == "chunk")
                            l.chunk = int(to_long(value));
                        else if (key == "reads")
                            l.reads = int(to_long(value));
                        else if (key == "picture")
                            l.seed = uint32_t(to_long(value));
                        else if (key == "fault")
                            l.fault = value;
                        else if (key == "expect")
                            l.expect = value;
                        else if (key == "sync" && value == "boundary")
                            l.sync = true;
                        else
                            return setup_error(fmt("line %d: unknown limp_load option '%s'", c.line, a[i].c_str()));
                    }
                    static const std::set<std::string> faults = {"none", "gap", "repeat", "overrun", "early", "short", "crc"};
                    if (!faults.count(l.fault))
                        return setup_error(fmt("line %d: unknown load fault '%s'", c.line, l.fault.c_str()));
                    if (!l.expect.empty() && l.expect != "ok" && l.expect != "cleared" && l.expect != "abandoned" &&
                        limp_cause_bit(l.expect) < 0)
                        return setup_error(fmt("line %d: unknown load outcome '%s'", c.line, l.expect.c_str()));
                    if (l.chunk < 1 || l.reads < 0)
                        return setup_error(fmt("line %d: chunk must be positive and reads not negative", c.line));
                    int index = int(loads_.size());
                    loads_.push_back(l);
                    if (!l.chained)
                        actions_.push_back({l.at, [this, index] { limp_begin(index); }});
                } else if (k == "limp_preload") {
                    if (ps.size() != 1)
                        return setup_error(fmt("line %d: a limp-home preload is for one panel", c.line));
                    LimpPreload l;
                    l.line = c.line;
                    l.panel = ps[0];
                    l.index = int(to_long(a[1]));
                    l.seed = uint32_t(preloads_.size() + 101 + seed_ * 7);
                    for (size_t i = 2; i < a.size(); i++) {
                        auto eq = a[i].find('=');
                        std::string key = a[i].substr(0, eq), value = eq == std::string::npos ? "" : a[i].substr(eq + 1);
                        if (key == "picture")
                            l.seed = uint32_t(to_long(value));
                        else if (key == "fault" && value == "index")
                            l.wrong_index = true;
                        else
                            return setup_error(fmt("line %d: unknown limp_preload option '%s'", c.line, a[i].c_str()));
                    }
                    if (l.index != 0 && l.index != 1)
                        return setup_error(fmt("line %d: limp index is 0 or 1", c.line));
                    for (auto& other : preloads_)
                        if (other.panel == l.panel)
                            return setup_error(fmt("line %d: one preload per panel", c.line));
                    if (!limp_preload(l))
                        return false;
                    preloads_.push_back(l);
                } else if (k == "sram_phase") {
                    if (a[0] != "in" && a[0] != "inverted")
                        return setup_error(fmt("line %d: sram_phase is 'in' or 'inverted'", c.line));
                    for (int b = 0; b < 2; b++)
                        sram_[b]->in_phase = a[0] == "in";
                    for (int p = 0; p < 2; p++)
                        board_[p]->decoded_unchecked = a[0] == "in";
                } else if (k == "crc_counters") {
                    // CL_CRC_RETRY and CL_CRC_FAIL, or the hud copies, against a range each
                    long range[4];
                    for (int i = 0; i < 4; i++)
                        range[i] = to_long(a[2 + i]);
                    int line = c.line;
                    for (int p : ps) {
                        counter_reads_planned_ += 2;
                        for (int which = 0; which < 2; which++) {
                            uint32_t address = map_.status[p] + 0x10 + uint32_t(4 * which);
                            long least = range[2 * which], most = range[2 * which + 1];
                            actions_.push_back({at_us(a[1]), [this, p, which, address, least, most, line] {
                                spi_.read32(address, now_, [this, p, which, least, most, line](uint32_t v, Time done) {
                                    counter_reads_done_++;
                                    counter_log_.push_back(fmt(" %s_%s %.1f:%u", panel_name(p), which ? "CRC_FAIL" : "CRC_RETRY",
                                                               done / 1e6, v));
                                    if (long(v) < least || long(v) > most)
                                        fail_.fail(fmt("line %d: %s %s read %u at %.1f us, %ld to %ld expected", line,
                                                       panel_name(p), which ? "CRC_FAIL" : "CRC_RETRY", v, done / 1e6,
                                                       least, most));
                                });
                            }});
                        }
                    }
                } else if (k == "limp_status") {
                    uint32_t mask = uint32_t(std::stoul(a[1], nullptr, 0));
                    uint32_t want = uint32_t(std::stoul(a[2], nullptr, 0));
                    if (want & ~mask)
                        return setup_error(fmt("line %d: limp_status value outside its mask", c.line));
                    limp_status_planned_++;
                    int line = c.line;
                    actions_.push_back({at_us(a[0]), [this, mask, want, line] {
                        spi_.read32(map_.lh_status, now_, [this, mask, want, line](uint32_t value, Time done) {
                            limp_status_done_++;
                            limp_log_.push_back(fmt(" %.1f:%08x", done / 1e6, value));
                            if ((value & mask) != want)
                                fail_.fail(fmt("line %d: LH_STATUS read %08x at %.1f us, %08x expected under mask %08x",
                                               line, value, done / 1e6, want, mask));
                        });
                    }});
                } else if (k == "pattern") {
                    // selection, then the colour of the solid pattern, written at a time or
                    // right after the first output boundary of the panel from a time on
                    int select = int(to_long(a[2]));
                    bool has_colour = a.size() > 3;
                    uint32_t colour = has_colour ? uint32_t(std::stoul(a[3], nullptr, 16)) : 0;
                    if (select < 0 || select > 7 || colour > 0xFFFFFF)
                        return setup_error(fmt("line %d: pattern takes a selection 0 to 7 and a colour RRGGBB", c.line));
                    bool sync = a[1].rfind("boundary:", 0) == 0;
                    Time t = at_us(sync ? a[1].substr(9) : a[1]);
                    for (int p : ps)
                        actions_.push_back({t, [this, p, select, colour, has_colour, sync] {
                            Time after = now_;
                            auto write = [this, p, select, colour, has_colour] { pattern_command(p, select, colour, has_colour); };
                            if (sync)
                                waits_.push_back({[this, p, after] { return receiver_[p]->boundary_seen > after; }, write});
                            else
                                write();
                        }});
                } else if (k == "signature") {
                    for (int p : ps) {
                        SignaturePlan plan;
                        plan.line = c.line;
                        plan.panel = p;
                        plan.at = at_us(a[1]);
                        plan.every_us = raster_[p].frame_period_ps() / 1e6;
                        for (size_t i = 2; i < a.size(); i++) {
                            auto eq = a[i].find('=');
                            std::string key = a[i].substr(0, eq), value = eq == std::string::npos ? "" : a[i].substr(eq + 1);
                            if (key == "count")
                                plan.count = int(to_long(value));
                            else if (key == "every")
                                plan.every_us = to_double(value);
                            else if (key == "sync" && value == "end")
                                plan.sync = true;
                            else if (key == "sweep")
                                plan.sweep_ns = to_double(value);
                            else if (key == "source") {
                                static const std::map<std::string, int> codes = {
                                    {"black", 0}, {"live", 1}, {"hold", 2}, {"limp", 3}, {"pattern", 4}};
                                if (!codes.count(value))
                                    return setup_error(fmt("line %d: unknown source '%s'", c.line, value.c_str()));
                                plan.source = codes.at(value);
                            } else if (key == "drawn")
                                plan.drawn = int(to_long(value));
                            else if (key == "record")
                                plan.record = to_long(value) != 0;
                            else if (key == "model")
                                plan.model = to_long(value) != 0;
                            else
                                return setup_error(fmt("line %d: unknown signature option '%s'", c.line, a[i].c_str()));
                        }
                        if (plan.count < 1 || (plan.model && TB_CI_RASTER == 2))
                            return setup_error(fmt("line %d: count must be positive, and the model has no wide raster", c.line));
                        int index = int(signature_plans_.size());
                        signature_plans_.push_back(plan);
                        signature_planned_ += plan.count;
                        actions_.push_back({plan.at, [this, index] { signature_next(index); }});
                    }
                } else if (k == "board_test" || k == "bt_faults") {
                    BoardTest b;
                    b.line = c.line;
                    std::string when = a[0];
                    auto at = when.find('@');
                    if (when == "next") {
                        if (tests_.empty())
                            return setup_error(fmt("line %d: no board test before this one", c.line));
                        b.chained = true;
                    } else if (at != std::string::npos) {
                        // panel@frame:line+us, the start write ending us after that source line
                        auto colon = when.find(':'), plus = when.find_first_of("+-", colon);
                        std::vector<int> trig = panels(when.substr(0, at));
                        if (trig.size() != 1 || colon == std::string::npos || plus == std::string::npos)
                            return setup_error(fmt("line %d: a trigger is panel@frame:line+us", c.line));
                        b.trigger_panel = trig[0];
                        b.trigger_frame = int(to_long(when.substr(at + 1, colon - at - 1)));
                        b.trigger_line = int(to_long(when.substr(colon + 1, plus - colon - 1)));
                        b.trigger_us = to_double(when.substr(plus));
                        if (b.trigger_frame < 2 || b.trigger_line + 1 >= raster_[b.trigger_panel].vt)
                            return setup_error(fmt("line %d: a trigger needs frame 2 or later", c.line));
                    } else
                        b.at = at_us(when);
                    std::string banks = a[1];
                    b.banks = banks == "A" ? 1 : banks == "B" ? 2 : banks == "AB" ? 3 : banks == "none" ? 0 : -1;
                    if (b.banks < 0)
                        return setup_error(fmt("line %d: banks are A, B, AB or none", c.line));
                    std::vector<SramFault> faults;
                    size_t first_option = 2;
                    if (k == "bt_faults") {
                        if (b.banks != 1 && b.banks != 2)
                            return setup_error(fmt("line %d: bt_faults is for bank A or B", c.line));
                        faults = fault_list(b.banks == 1, a[2]);
                        if (faults.empty())
                            return setup_error(fmt("line %d: no fault class '%s' on bank %s", c.line, a[2].c_str(),
                                                   banks.c_str()));
                        first_option = 3;
                    }
                    for (size_t i = first_option; i < a.size(); i++) {
                        auto eq = a[i].find('=');
                        std::string key = a[i].substr(0, eq), value = eq == std::string::npos ? "" : a[i].substr(eq + 1);
                        if (key == "fault") {
                            if (b.banks != 1 && b.banks != 2)
                                return setup_error(fmt("line %d: a fault is planted in the one bank tested", c.line));
                            if (!parse_fault(value, b.banks == 1, b.fault))
                                return setup_error(fmt("line %d: unknown fault '%s' on bank %s", c.line, value.c_str(),
                                                       banks.c_str()));
                        } else if (key == "key")
                            b.key = uint32_t(std::stoul(value, nullptr, 16));
                        else if (key == "stop")
                            b.stop_us = to_double(value);
                        else if (key == "expect") {
                            b.expect = value.substr(0, value.find(':'));
                            if (b.expect == "refused" && value.size() > 8) {
                                static const std::map<std::string, unsigned> causes = {
                                    {"key", 1}, {"busy", 2}, {"sram", 4}, {"bank", 8}};
                                std::stringstream list(value.substr(8));
                                std::string name;
                                while (std::getline(list, name, '+')) {
                                    if (!causes.count(name))
                                        return setup_error(fmt("line %d: unknown refusal '%s'", c.line, name.c_str()));
                                    b.expect_causes |= causes.at(name);
                                }
                            }
                            static const std::set<std::string> outcomes = {"pass", "fail", "aborted", "cleared", "refused"};
                            if (!outcomes.count(b.expect))
                                return setup_error(fmt("line %d: unknown board test outcome '%s'", c.line, value.c_str()));
                        } else
                            return setup_error(fmt("line %d: unknown board_test option '%s'", c.line, a[i].c_str()));
                    }
                    if (b.fault.on())
                        b.fault_bank = b.banks == 1 ? 0 : 1;
                    if (faults.empty())
                        faults.push_back(b.fault);
                    for (size_t f = 0; f < faults.size(); f++) {
                        BoardTest one = b;
                        one.fault = faults[f];
                        one.fault_bank = one.fault.on() ? (b.banks == 1 ? 0 : 1) : -1;
                        if (f > 0) {
                            one.chained = true;
                            one.at = -1;
                            one.trigger_panel = -1;
                        }
                        int index = int(tests_.size());
                        tests_.push_back(one);
                        if (one.chained)
                            continue;
                        if (one.trigger_panel >= 0)
                            // one line later, once the source has stamped the line's start
                            line_actions_.push_back({one.trigger_panel, one.trigger_frame - 1, one.trigger_line + 1, false,
                                                     [this, index] { bt_trigger(index); }});
                        else
                            actions_.push_back({one.at, [this, index] { bt_begin(index); }});
                    }
                } else if (k == "bt_command") {
                    uint32_t word = uint32_t(std::stoul(a[1], nullptr, 16));
                    int line = c.line;
                    actions_.push_back({at_us(a[0]), [this, word, line] {
                        spi_.write32(map_.bt_command, word, now_, [this, word, line](const std::vector<uint8_t>&, Time t) {
                            if (bt_apply(word, t) && (word & 3) == 1)
                                fail_.fail(fmt("line %d: bt_command %08x accepted as a start, which only board_test follows",
                                               line, word));
                        });
                    }});
                } else if (k == "bt_status") {
                    uint32_t mask = a.size() > 2 ? uint32_t(std::stoul(a[1], nullptr, 0)) : 0;
                    uint32_t want = a.size() > 2 ? uint32_t(std::stoul(a[2], nullptr, 0)) : 0;
                    if (want & ~mask)
                        return setup_error(fmt("line %d: bt_status value outside its mask", c.line));
                    int line = c.line;
                    bt_status_planned_++;
                    actions_.push_back({at_us(a[0]), [this, mask, want, line] {
                        spi_.read32(map_.bt_status, now_, [this, mask, want, line](uint32_t v, Time t) {
                            bt_status_done_++;
                            bt_check_status(v, t, fmt("line %d", line));
                            if ((v & mask) != want)
                                fail_.fail(fmt("line %d: BT_STATUS read %08x at %.1f us, %08x expected under mask %08x",
                                               line, v, t / 1e6, want, mask));
                        });
                    }});
                } else if (k == "commit_of") {
                    if (a[2] != "yes" && a[2] != "no")
                        return setup_error(fmt("line %d: commit_of takes yes or no", c.line));
                    checks_.push_back(c);
                } else if (k == "require" || k == "commits" || k == "latency") {
                    checks_.push_back(c);
                    if (k == "latency")
                        for (int p : ps)
                            board_[p]->max_latency_lines = to_double(a[1]);
                } else if (TrainingChecks::handles(k)) {
                    for (int p : ps) {
                        std::string e = training_.command(c, p, *source_[p]);
                        if (!e.empty())
                            return setup_error(e);
                    }
                } else
                    return setup_error(fmt("line %d: '%s' is not handled", c.line, k.c_str()));
            } catch (const std::exception&) {
                return setup_error(fmt("line %d: bad number in '%s'", c.line, k.c_str()));
            }
        }
        std::sort(actions_.begin(), actions_.end(), [](const Action& x, const Action& y) { return x.time < y.time; });
        return true;
    }


    // the stream of a limp-home test picture and the picture that the panel shows
    bool limp_picture_stream(int p, int index, uint32_t seed, cdb::LimpStream& stream, int& picture) {
        const Raster& r = raster_[p];
        Picture source = make_limp_picture(r, seed);
        std::vector<cdb::Rgb> rgb(source.pixels.size());
        for (size_t i = 0; i < rgb.size(); i++)
            rgb[i] = cdb::Rgb{uint8_t(source.pixels[i] >> 16), uint8_t(source.pixels[i] >> 8), uint8_t(source.pixels[i])};
        stream = cdb::limp_stream(p, TB_CI_RASTER, index, rgb);
        if (stream.bytes.empty() || stream.decoded.size() != rgb.size())
            return false;
        auto shown = std::make_shared<Picture>();
        shown->resize(r.ha, r.va);
        for (size_t i = 0; i < rgb.size(); i++)
            shown->pixels[i] = uint32_t(stream.decoded[i].r) << 16 | uint32_t(stream.decoded[i].g) << 8 | stream.decoded[i].b;
        picture = board_[p]->limp_picture(shown);
        return true;
    }

    // every stream word at its address in both banks, before the simulation starts
    bool limp_preload(LimpPreload& l) {
        cdb::LimpStream stream;
        if (!limp_picture_stream(l.panel, l.index, l.seed, stream, l.picture))
            return setup_error(fmt("line %d: the model gives no limp-home stream for %s", l.line, panel_name(l.panel)));
        for (size_t n = 0; n < stream.words.size(); n++) {
            cdb::LimpAddress at = cdb::limp_word_address(stream.geometry, l.index, n);
            sram_[at.bank & 1]->poke(at.address, stream.words[n]);
        }
        l.words = stream.words.size();
        return true;
    }

    // loader state of every preload once the power-up control reset ends, and the
    // same state in the status record and the store prediction as a commit gives
    void limp_preset(Time t, uint8_t ended) {
        if (ended >> D_CTRL & 1 && !(force_ >> D_CTRL & 1))
            for (auto& l : preloads_)
                if (l.set < 0) {
                    l.set = t;
                    int design = l.wrong_index ? !l.index : l.index;
                    preset_ |= uint8_t(1u << l.panel);
                    preset_state_ |= uint8_t((1u | unsigned(design) << 1) << (2 * l.panel));
                    limp_.valid[l.panel] = true;
                    limp_.index[l.panel] = l.index;
                    board_[l.panel]->limp_commit(t, t, l.picture);
                    if (receiver_[l.panel]->boundary_seen >= 0)
                        fail_.fail(fmt("line %d: %s preload set at %.1f us, after the first output boundary", l.line,
                                       panel_name(l.panel), t / 1e6));
                }
        for (auto& l : preloads_)
            if (l.set >= 0 && !l.checked && t >= l.set + US) {
                l.checked = true;
                l.state = (top_->limp_state >> (2 * l.panel)) & 3;
                int design = l.wrong_index ? !l.index : l.index;
                if (l.state != (1 | design << 1))
                    fail_.fail(fmt("line %d: %s loader state %d after the preset, valid and index %d written", l.line,
                                   panel_name(l.panel), l.state, design));
                else
                    std::printf("  %s loader valid, index %d at %.1f us\n", panel_name(l.panel), l.state >> 1, t / 1e6);
                std::fflush(stdout);
            }
    }

    // limp-home load: start, poll for free, the stream in transfers of chunk bytes with
    // status reads between them, LH_CRC and commit, then poll until loading clears
    void limp_begin(int k) {
        LimpLoad& l = loads_[size_t(k)];
        if (active_load_ >= 0 && !loads_[size_t(active_load_)].finished) {
            LimpLoad& old = loads_[size_t(active_load_)];
            old.cancelled = true;
            old.finished = true;
            old.end = now_;
            old.outcome = "abandoned";
            limp_check_outcome(old);
        }
        active_load_ = k;
        l.begun = now_;
        int p = l.panel;
        l.target = limp_.valid[p] ? !limp_.index[p] : 0;
        if (!limp_picture_stream(p, l.target, l.seed, l.stream, l.picture)) {
            fail_.fail(fmt("line %d: the model gives no limp-home stream for %s", l.line, panel_name(p)));
            limp_finish(k);
            return;
        }

        // transfers of the stream, with the fault placed half way
        uint32_t size = uint32_t(l.stream.bytes.size());
        uint32_t half = size / 2 & ~1u;
        auto add = [&](uint32_t from, uint32_t to) {
            for (uint32_t o = from; o < to; o += uint32_t(l.chunk)) {
                uint32_t e = std::min(to, o + uint32_t(l.chunk));
                l.transfers.push_back({o, std::vector<uint8_t>(l.stream.bytes.begin() + o, l.stream.bytes.begin() + e)});
            }
        };
        if (l.fault == "gap" || l.fault == "repeat") {
            add(0, half);
            l.fault_transfer = int(l.transfers.size());
            l.fault_cause = l.fault == "gap" ? 1u : 2u;
            add(l.fault == "gap" ? half + 1 : half - 2, size);
        } else if (l.fault == "short")
            add(0, size - 2);
        else
            add(0, size);
        if (l.fault == "overrun") {
            l.fault_transfer = int(l.transfers.size());
            l.fault_cause = 4;
            l.transfers.push_back({size, {0x5A}});
        }
        if (l.fault == "early") {
            l.fault_transfer = 0;
            l.fault_cause = 8;
        }
        // one transfer after the fault shows that the rest is ignored
        if (l.fault_transfer >= 0 && l.transfers.size() > size_t(l.fault_transfer + 2))
            l.transfers.resize(size_t(l.fault_transfer + 2));
        spi_.write32(map_.lh_command, p == HUD ? 0x11 : 0x01, now_, [this, k](const std::vector<uint8_t>&, Time t) {
            LimpLoad& l = loads_[size_t(k)];
            if (l.cancelled)
                return;
            l.start_done = t;
            if (bt_.busy()) {
                // refused, and only the cause changes
                limp_.causes = 1u << 9;
                limp_poll_free(k);
                return;
            }
            limp_.loading = true;
            limp_.load = k;
            limp_.panel = l.panel;
            limp_.target = l.target;
            limp_.causes = 0;
            if (l.fault == "early")
                limp_send(k);
            else
                limp_poll_free(k);
        });
    }

    void limp_poll_free(int k) {
        LimpLoad& l = loads_[size_t(k)];
        Time not_before = l.polls ? now_ + 4 * US : now_;
        spi_.read32(map_.lh_status, not_before, [this, k](uint32_t v, Time t) {
            LimpLoad& l = loads_[size_t(k)];
            if (l.cancelled)
                return;
            l.polls++;
            limp_check_read(v, t, fmt("line %d, poll for free", l.line));
            if (!limp_.loading || limp_.load != k) {
                limp_send(k);
                return;
            }
            if (v >> 1 & 1) {
                l.free_at = t;
                limp_send(k);
                return;
            }
            // free comes at the first boundary that releases the target, at most one output frame
            Time limit = Time(2.2 * raster_[l.panel].frame_period_ps());
            if (t - l.start_done > limit) {
                fail_.fail(fmt("line %d: %s target %d not free %.1f us after the start", l.line, panel_name(l.panel),
                               l.target, (t - l.start_done) / 1e6));
                l.outcome = "not free";
                limp_finish(k);
                return;
            }
            limp_poll_free(k);
        });
    }

    void limp_send(int k) {
        LimpLoad& l = loads_[size_t(k)];
        if (l.next >= l.transfers.size()) {
            l.data_end = now_;
            if (l.sync) {
                Time after = now_;
                int p = l.panel;
                waits_.push_back({[this, p, after] { return receiver_[p]->boundary_seen > after; },
                                  [this, k] { limp_commit(k); }});
            } else
                limp_commit(k);
            return;
        }
        auto& tr = l.transfers[l.next];
        spi_.write(map_.lh_data + tr.first, tr.second, now_, [this, k](const std::vector<uint8_t>&, Time t) {
            LimpLoad& l = loads_[size_t(k)];
            if (l.cancelled)
                return;
            if (int(l.next) == l.fault_transfer && limp_.loading && limp_.load == k) {
                limp_.loading = false;
                limp_.causes = l.fault_cause;
            }
            l.next++;
            // a load failed or cleared by a reset gets one more transfer, which must be ignored
            if ((!limp_.loading || limp_.load != k) && l.transfers.size() > l.next + 1)
                l.transfers.resize(l.next + 1);
            if (l.reads && l.next % size_t(l.reads) == 0 && l.next < l.transfers.size())
                spi_.read32(map_.lh_status, now_, [this, k](uint32_t v, Time t) {
                    LimpLoad& l = loads_[size_t(k)];
                    if (l.cancelled)
                        return;
                    limp_check_read(v, t, fmt("line %d, read after %zu transfers", l.line, l.next));
                    l.reads_checked++;
                    if (limp_.loading && limp_.load == k && !(v >> 1 & 1) && limp_read_checked(t))
                        fail_.fail(fmt("line %d: LH_STATUS %08x at %.1f us, free low during the load", l.line, v, t / 1e6));
                    limp_send(k);
                });
            else
                limp_send(k);
            (void)t;
        });
    }

    void limp_commit(int k) {
        LimpLoad& l = loads_[size_t(k)];
        uint32_t crc = l.stream.crc32 ^ (l.fault == "crc" ? 0x00010000u : 0u);
        spi_.write32(map_.lh_crc, crc, now_);
        spi_.write32(map_.lh_command, 0x02, now_, [this, k](const std::vector<uint8_t>&, Time t) {
            LimpLoad& l = loads_[size_t(k)];
            if (l.cancelled)
                return;
            l.commit_done = t;
            if (limp_.loading && limp_.load == k) {
                limp_.loading = false;
                if (l.fault == "short")
                    limp_.causes = 16;
                else if (l.fault == "crc")
                    limp_.causes = 32;
                else {
                    limp_.valid[l.panel] = true;
                    limp_.index[l.panel] = l.target;
                    l.committed = true;
                    board_[l.panel]->limp_commit(t, t + LIMP_COMMIT_TIME, l.picture);
                }
            }
            limp_poll_done(k);
        });
    }

    void limp_poll_done(int k) {
        LimpLoad& l = loads_[size_t(k)];
        spi_.read32(map_.lh_status, now_, [this, k](uint32_t v, Time t) {
            LimpLoad& l = loads_[size_t(k)];
            if (l.cancelled)
                return;
            l.polls++;
            // the snapshot is taken when the first data byte is fetched, 8 us before the end
            Time snapshot = t - 8 * US;
            if ((v & 0x11) && snapshot < l.commit_done + LIMP_COMMIT_TIME) {
                limp_poll_done(k);
                return;
            }
            if ((v & 0x11) && limp_read_checked(t))
                fail_.fail(fmt("line %d: LH_STATUS %08x at %.1f us, loading or committing %.1f us after the commit",
                               l.line, v, t / 1e6, (snapshot - l.commit_done) / 1e6));
            limp_check_read(v, t, fmt("line %d, after the commit", l.line));
            l.outcome = limp_.causes ? limp_causes[__builtin_ctz(limp_.causes)] : l.committed ? "ok" : "cleared";
            if (l.committed)
                limp_check_sram(l);
            l.end = t;
            limp_check_outcome(l);
            limp_finish(k);
        });
    }

    void limp_finish(int k) {
        LimpLoad& l = loads_[size_t(k)];
        l.finished = true;
        if (active_load_ == k)
            active_load_ = -1;
        if (size_t(k + 1) < loads_.size() && loads_[size_t(k + 1)].chained)
            limp_begin(k + 1);
    }

    void limp_check_outcome(const LimpLoad& l) {
        std::string want = l.expect.empty() ? (l.fault == "none" ? "ok" : l.fault == "early" ? "not_free" : l.fault) : l.expect;
        if (l.outcome != want)
            fail_.fail(fmt("line %d: the %s load ended %s, %s expected", l.line, panel_name(l.panel), l.outcome.c_str(),
                           want.c_str()));
    }

    // a read that overlaps a control or sram reset may see either side of it
    bool limp_read_checked(Time done) const {
        Time from = done - spi_.duration(9);
        for (auto& r : limp_resets_)
            if (from < r.second && done > r.first)
                return false;
        return true;
    }

    void limp_check_read(uint32_t v, Time t, const std::string& what) {
        uint32_t want, mask;
        limp_.expected(want, mask);
        limp_reads_++;
        if (limp_log_.size() < 60)
            limp_log_.push_back(fmt(" %.1f:%08x", t / 1e6, v));
        if (!limp_read_checked(t)) {
            limp_unchecked_++;
            return;
        }
        if ((v & mask) != want)
            fail_.fail(fmt("%s: LH_STATUS %08x at %.1f us, %08x expected under mask %08x", what.c_str(), v, t / 1e6, want,
                           mask));
    }

    // every word of a committed load is in its buffer at the SRAM model
    void limp_check_sram(const LimpLoad& l) {
        int wrong = 0;
        for (size_t n = 0; n < l.stream.words.size(); n++) {
            cdb::LimpAddress at = cdb::limp_word_address(l.stream.geometry, l.target, n);
            uint16_t seen = sram_[at.bank & 1]->peek(at.address);
            if (seen != l.stream.words[n] && wrong++ < 3)
                fail_.fail(fmt("line %d: %s limp-home word %zu at SRAM %c %u is %04x after the commit, %04x loaded", l.line,
                               panel_name(l.panel), n, 'A' + (at.bank & 1), at.address, seen, l.stream.words[n]));
        }
        if (wrong > 3)
            fail_.fail(fmt("line %d: %d limp-home words wrong in the SRAM after the commit", l.line, wrong));
    }

    // the access after a domain reset is a status read, which waits for the release
    void reset_access(int d, Time t, int access) {
        if (access == 4) {
            if (!bt_.busy())
                fail_.fail(fmt("%s reset at %.1f us: no board test is running", domain_names[d], t / 1e6));
            spi_.held = true;
            status_access_ |= uint8_t(1u << d);
            bt_access_ |= uint8_t(1u << d);
            return;
        }
        if (access == 2 && !limp_.loading)
            fail_.fail(fmt("%s reset at %.1f us: no limp-home load is running", domain_names[d], t / 1e6));
        if (access == 3 && limp_.loading)
            fail_.fail(fmt("%s reset at %.1f us: a limp-home load is running", domain_names[d], t / 1e6));
        spi_.held = true;
        status_access_ |= uint8_t(1u << d);
    }

    void status_access(int d, Time t) {
        if (spi_.busy())
            fail_.fail(fmt("%s reset ended at %.1f us during an SPI transfer, so the first-cycle access cannot start",
                           domain_names[d], t / 1e6));
        spi_.held = false;
        Time released = t;
        if (bt_access_ >> d & 1) {
            bt_access_ &= uint8_t(~(1u << d));
            spi_.read32_first(map_.bt_status, now_, [this, d, released](uint32_t v, Time done) {
                Time cs = done - spi_.duration(9);
                access_log_.push_back(fmt(" %s %.3f:BT %08x", domain_names[d], cs / 1e6, v));
                if (cs - released > 40 * NS)
                    fail_.fail(fmt("BT_STATUS read after the %s reset: CS# fell %.0f ns after the release", domain_names[d],
                                   double(cs - released) / 1e3));
                bt_check_status(v, done, fmt("first cycle after the %s reset", domain_names[d]));
                if (d == D_CTRL && v)
                    fail_.fail(fmt("BT_STATUS %08x after the control reset, zero expected", v));
            });
            return;
        }
        spi_.read32_first(map_.lh_status, now_, [this, d, released](uint32_t v, Time done) {
            Time cs = done - spi_.duration(9);
            access_log_.push_back(fmt(" %s %.3f:%08x", domain_names[d], cs / 1e6, v));
            if (cs - released > 40 * NS)
                fail_.fail(fmt("status read after the %s reset: CS# fell %.0f ns after the release", domain_names[d],
                               double(cs - released) / 1e3));
            limp_check_read(v, done, fmt("first cycle after the %s reset", domain_names[d]));
            // every field at its reset value, bits 19 and 23 show the latch
            if (d == D_CTRL && (v & ~0x00880000u))
                fail_.fail(fmt("LH_STATUS %08x after the control reset, zero apart from bits 19 and 23 expected", v));
        });
    }

    // pattern selection and colour over spi, each taking effect at the first output
    // boundary after its write has crossed
    void pattern_command(int p, int select, uint32_t colour, bool has_colour) {
        auto taken = [this, p](int field, uint32_t value) {
            return [this, p, field, value](const std::vector<uint8_t>&, Time t) {
                board_[p]->pattern_write(t - 500 * NS, t + 1500 * NS, field, value);
                pattern_log_[p].push_back(fmt(" %.1f:%s%06x", t / 1e6, field ? "colour " : "select ", value));
            };
        };
        if (has_colour)
            spi_.write32(map_.pattern_colour[p], colour, now_, taken(1, colour));
        spi_.write32(map_.pattern[p], uint32_t(select), now_, taken(0, uint32_t(select)));
    }

    // coherent signature reads: the eight bytes from CL_SIGNATURE in one transfer. The
    // set is copied when the first data byte is fetched, 32 SCK periods after CS# falls
    static constexpr Time SIGNATURE_CAPTURE = 8 * US;

    void signature_next(int index) {
        SignaturePlan& plan = signature_plans_[size_t(index)];
        if (plan.issued >= plan.count)
            return;
        int p = plan.panel;
        if (!plan.sync) {
            signature_issue(index, now_, -1);
            if (plan.issued < plan.count)
                actions_insert(now_ + Time(plan.every_us * 1e6), [this, index] { signature_next(index); });
            return;
        }
        // aimed at the next frame end, found from the last frame's vsync against line VA-4
        int line = raster_[p].va - 4;
        Time after = std::max(plan.after, now_);
        waits_.push_back({[this, p, line, after] {
                              const auto& rec = board_[p]->records;
                              return receiver_[p]->open_line(line) > after && !rec.empty() && rec.back().vs_rise >= 0 &&
                                     rec.back().line_before_vs >= 0;
                          },
                          [this, index, p, line] {
                              SignaturePlan& plan = signature_plans_[size_t(index)];
                              const auto& rec = board_[p]->records.back();
                              Time start = receiver_[p]->open_line(line);
                              double offset = (plan.issued - (plan.count - 1) / 2.0) * plan.sweep_ns * 1000;
                              Time target = start + (rec.vs_rise - rec.line_before_vs) + Time(offset);
                              plan.after = start;
                              signature_issue(index, target - SIGNATURE_CAPTURE, target);
                          }});
    }

    void signature_issue(int index, Time not_before, Time target) {
        SignaturePlan& plan = signature_plans_[size_t(index)];
        SignatureRead read;
        read.plan = index;
        read.panel = plan.panel;
        read.index = plan.issued++;
        read.target = target;
        int k = int(signature_reads_.size());
        signature_reads_.push_back(read);
        spi_.read(map_.signature[plan.panel], 8, not_before, [this, k](const std::vector<uint8_t>& d, Time t) {
            SignatureRead& r = signature_reads_[size_t(k)];
            r.done = t;
            r.capture = t - spi_.duration(13) + SIGNATURE_CAPTURE;
            r.word = uint32_t(d[0]) << 24 | uint32_t(d[1]) << 16 | uint32_t(d[2]) << 8 | d[3];
            r.crc = uint32_t(d[4]) << 24 | uint32_t(d[5]) << 16 | uint32_t(d[6]) << 8 | d[7];
            SignaturePlan& plan = signature_plans_[size_t(r.plan)];
            if (plan.sync)
                signature_next(r.plan);
        });
    }

    void actions_insert(Time t, std::function<void()> run) { late_actions_.push_back({t, run}); }

    // the set read against the frames that ended around the moment it was copied
    void signature_check(const SignatureRead& r) {
        const SignaturePlan& plan = signature_plans_[size_t(r.plan)];
        const auto& records = board_[r.panel]->records;
        const char* name = panel_name(r.panel);
        std::string what = fmt("line %d: %s signature read %d copied at %.2f us, %08x crc %08x", plan.line, name, r.index,
                               r.capture / 1e6, r.word, r.crc);
        if (r.done < 0) {
            fail_.fail(what + ", did not complete");
            return;
        }
        Time control_release = -1;
        for (auto& c : control_resets_)
            if (c.first < r.capture)
                control_release = c.second;
        Time early = r.capture - 1500 * NS, late = r.capture + 300 * NS;
        std::vector<const Scoreboard::FrameRecord*> candidates;
        const Scoreboard::FrameRecord* certain = nullptr;
        for (auto& rec : records) {
            if (rec.number < 0 || rec.vs_rise < 0 || rec.vs_rise < control_release)
                continue;
            if (rec.vs_rise < early)
                certain = &rec;
            else if (rec.vs_rise <= late)
                candidates.push_back(&rec);
        }
        if (certain)
            candidates.insert(candidates.begin(), certain);
        if (records.empty() || records.back().start < late) {
            fail_.fail(what + ", after the last frame the run checked");
            return;
        }
        bool valid = r.word >> 24 & 1;
        if (!valid) {
            if (certain)
                fail_.fail(what + fmt(", no valid set although output frame %d ended at %.2f us", certain->index,
                                      certain->vs_rise / 1e6));
            else
                signatures_checked_++;
            return;
        }
        if (r.word & 0xFEC80000u)
            fail_.fail(what + ", bits outside the fields set");
        int frame = int(r.word & 0xFFFF), source = int(r.word >> 16 & 7);
        int drawn = int(r.word >> 20 & 1), complete = int(r.word >> 21 & 1);
        const Scoreboard::FrameRecord* match = nullptr;
        const Scoreboard::FrameRecord* numbered_off = nullptr;  // every field but the frame number
        std::string seen;
        for (auto* rec : candidates) {
            unsigned completes = source == 1 && (rec->mode == 'H' || rec->mode == 'P' || rec->mode == 'B')
                                     ? rec->complete_live : rec->complete;
            bool fields = (!rec->crc_known || rec->crc == r.crc) && (rec->sources >> source & 1) &&
                          (completes >> complete & 1) && (rec->drawn >> drawn & 1);
            bool ok = rec->number == frame && fields;
            if (fields && !numbered_off)
                numbered_off = rec;
            seen += fmt(" [output frame %d, frame %d, %c, crc %08x%s, vsync %.2f us, sources %x, complete %x, drawn %x]",
                        rec->index, rec->number, rec->mode, rec->crc, rec->crc_known ? "" : " unknown",
                        rec->vs_rise / 1e6, rec->sources, completes, rec->drawn);
            if (ok && !match)
                match = rec;
        }
        if (!match && numbered_off) {
            // the rest of the checks still run on that frame, for the evidence
            fail_.fail(what + fmt(": frame %d, where output frame %d, whose other fields it matches, is frame %d", frame,
                                  numbered_off->index, numbered_off->number));
            match = numbered_off;
        } else if (!match) {
            fail_.fail(what + fmt(" (frame %d, source %d, drawn %d, complete %d) matches no frame that ended then:%s",
                                  frame, source, drawn, complete, seen.empty() ? " none" : seen.c_str()));
            return;
        } else
            signatures_checked_++;
        signature_log_[r.panel].push_back(fmt(" %.1f:%d/%d%c%s", r.capture / 1e6, frame, source, match->mode,
                                              drawn ? "d" : ""));
        if (plan.source >= 0 && source != plan.source)
            fail_.fail(what + fmt(", source %d where the scenario asks for %d", source, plan.source));
        if (plan.drawn >= 0 && drawn != plan.drawn)
            fail_.fail(what + fmt(", drawn %d where the scenario asks for %d", drawn, plan.drawn));
        if (plan.record) {
            if (!match->record_known)
                fail_.fail(what + fmt(", output frame %d is not live with every line delivered, no telltale and a good "
                                      "record", match->index));
            else if (r.crc != match->record_crc)
                fail_.fail(what + fmt(", the record CRC-32 of input frame %d is %08x", match->shown, match->record_crc));
            else
                record_matches_[r.panel]++;
        }
        if (plan.model) {
            bool ci = TB_CI_RASTER == 1;
            cdb::Raster raster = r.panel == CLUSTER ? cdb::cluster_raster(ci) : cdb::hud_raster(ci);
            if (match->mode != 'T' || match->drawn != 1)
                fail_.fail(what + fmt(", output frame %d is not a pattern frame without telltales", match->index));
            else {
                uint32_t want = cdb::pattern_signature(r.panel, raster, match->pattern, match->colour).crc;
                if (r.crc != want)
                    fail_.fail(what + fmt(", the model's signature of pattern %d colour %06x is %08x", match->pattern,
                                          match->colour, want));
                else
                    model_matches_[r.panel]++;
            }
        }
    }

    // board test, BT_COMMAND word as the bridge takes it; true when a start is accepted
    bool bt_apply(uint32_t word, Time t, int owner = -1) {
        int op = int(word & 3);
        unsigned key = word >> 16, banks = word >> 8 & 3;
        bt_log_.push_back(fmt(" %.1f:%08x", t / 1e6, word));
        if (op == 0 || op == 3)
            return false;
        if (key != map_.bt_key) {
            bt_.causes = 1;
            return false;
        }
        if (op == 2) {
            if (bt_.busy()) {
                for (int b = 0; b < 2; b++)
                    if (bt_.state[b] == BoardTestModel::RUNNING)
                        bt_.state[b] = BoardTestModel::ABORTED;
                bt_ended(t - 500 * NS, t + 2 * US);
            }
            return false;
        }
        unsigned causes = (bt_.busy() ? 2u : 0u) | ((reset_q_ >> D_SRAM & 1) ? 4u : 0u) | (banks == 0 ? 8u : 0u);
        if (causes) {
            bt_.causes = causes;
            return false;
        }
        bt_.causes = 0;
        for (int b = 0; b < 2; b++)
            if (banks >> b & 1) {
                bt_.state[b] = BoardTestModel::RUNNING;
                bt_.pass[b] = false;
                bt_.seen[b] = 0;
            }
        bt_owner_ = owner;
        // the loader fails a running load, and both limp-home frames become invalid
        if (limp_.loading) {
            limp_.loading = false;
            limp_.causes = 1u << 8;
        }
        limp_.valid[0] = limp_.valid[1] = false;
        // the end is known from the polls only some microseconds late, after the
        // prediction may have passed it, so it goes in at once with the window that
        // the entry and the march allow, and the polls are checked against it
        bt_test_++;
        Time shortest, longest;
        bt_duration(shortest, longest);
        for (int p = 0; p < 2; p++) {
            board_[p]->test_start(t - 500 * NS, t + 500 * NS, bt_test_);
            board_[p]->test_end(t + shortest, t + longest, bt_test_);
        }
        bt_busy_since_ = t;
        return true;
    }

    // entry up to the next boundary of both panels, then the march: 8N + 48 N / K
    // clocks and the small elements at 130.71 MHz
    void bt_duration(Time& shortest, Time& longest) const {
        double n = TB_CI_RASTER == 0 ? 2097152.0 : 1024.0, k = std::min(256.0, n);
        double march = (8 * n + 48 * n / k + 300) / 130.71e6 * 1e12;
        double frame = 0;
        for (int p = 0; p < 2; p++)
            frame = std::max(frame, double(raster_[p].vt_max + 1) * raster_[p].line_period_ps());
        shortest = Time(0.95 * march);
        longest = Time(1.05 * march + 1.1 * frame) + 20 * US;
    }

    // a stop or a reset ends the test within a known window
    void bt_ended(Time early, Time late) {
        for (int p = 0; p < 2; p++)
            board_[p]->test_end(early, late, bt_test_);
        bt_windows_.push_back({bt_busy_since_, late});
    }

    // a start whose write ends at a point of the source's frame, from the same line one frame before
    void bt_trigger(int k) {
        BoardTest& b = tests_[size_t(k)];
        const auto& sent = source_[b.trigger_panel]->sent;
        int f = b.trigger_frame - 1;
        if (f < 1 || size_t(f) >= sent.size()) {
            fail_.fail(fmt("line %d: no frame %d to trigger from", b.line, f));
            return;
        }
        Time line = sent[size_t(f)].line_start[b.trigger_line];
        Time period = line - sent[size_t(f - 1)].line_start[b.trigger_line];
        if (line <= 0 || period <= 0) {
            fail_.fail(fmt("line %d: no start time of line %d in frames %d and %d", b.line, b.trigger_line, f - 1, f));
            return;
        }
        b.target_end = line + period + Time(b.trigger_us * 1e6);
        b.at = b.target_end - spi_.duration(8);
        actions_insert(b.at, [this, k] { bt_begin(k); });
    }

    void bt_begin(int k) {
        BoardTest& b = tests_[size_t(k)];
        b.begun = now_;
        int test_bits = TB_CI_RASTER == 0 ? 21 : 10;
        for (int bank = 0; bank < 2; bank++)
            if (b.banks >> bank & 1) {
                SramFault f = bank == b.fault_bank ? b.fault : SramFault{};
                if (f.on())
                    sram_[bank]->plant(f);
                uint32_t mask = bank == 0 ? 0x3FFFF : 0xFFFF;
                MarchModel march(bank == 0, test_bits, f, [this, bank, mask](uint32_t a) { return sram_[bank]->word(a) & mask; });
                b.prediction[bank] = march.run();
            }
        uint32_t word = b.key << 16 | uint32_t(b.banks) << 8 | 1;
        spi_.write32(map_.bt_command, word, now_, [this, k, word](const std::vector<uint8_t>&, Time t) {
            BoardTest& b = tests_[size_t(k)];
            if (b.finished)
                return;
            b.start_done = t;
            if (b.trigger_panel >= 0 && std::llabs(t - b.target_end) > 500 * NS)
                fail_.fail(fmt("line %d: the start write ended at %.2f us, %.2f us from its trigger point", b.line, t / 1e6,
                               (t - b.target_end) / 1e6));
            b.accepted = bt_apply(word, t, k);
            if (!b.accepted) {
                b.outcome = "refused";
                unsigned causes = bt_.causes;
                if (b.expect_causes && causes != b.expect_causes)
                    fail_.fail(fmt("line %d: start refused with causes %x, %x expected", b.line, causes, b.expect_causes));
            } else if (b.stop_us >= 0)
                actions_insert(t + Time(b.stop_us * 1e6), [this, k] {
                    spi_.write32(map_.bt_command, map_.bt_key << 16 | 2, now_, [this](const std::vector<uint8_t>&, Time t) {
                        bt_apply(map_.bt_key << 16 | 2, t);
                    });
                });
            bt_poll(k);
        });
    }

    void bt_poll(int k) {
        BoardTest& b = tests_[size_t(k)];
        Time not_before = b.polls ? now_ + 4 * US : now_;
        spi_.read32(map_.bt_status, not_before, [this, k](uint32_t v, Time t) {
            BoardTest& b = tests_[size_t(k)];
            if (b.finished)
                return;
            b.polls++;
            bt_check_status(v, t, fmt("line %d, poll %d", b.line, b.polls));
            bool running = false;
            for (int bank = 0; bank < 2; bank++)
                running = running || ((b.banks >> bank & 1) && bt_.state[bank] == BoardTestModel::RUNNING);
            if (!b.accepted || bt_owner_ != k) {
                bt_finish(k);
                return;
            }
            Time capture = t - spi_.duration(9) + SIGNATURE_CAPTURE;
            if (running) {
                b.last_busy = capture;
                double longest = 0;
                for (int p = 0; p < 2; p++)
                    longest = std::max(longest, double(raster_[p].vt_max + 1) * raster_[p].line_period_ps());
                Time limit = Time(3 * longest) + 500 * US + Time(TB_CI_RASTER == 0 ? 200 * MS : 0);
                if (t - b.start_done > limit) {
                    fail_.fail(fmt("line %d: board test not done %.1f us after its start, BT_STATUS %08x", b.line,
                                   (t - b.start_done) / 1e6, v));
                    b.outcome = "not done";
                    bt_finish(k);
                    return;
                }
                bt_poll(k);
                return;
            }
            bt_results(k, 0);
        });
    }

    // BT_STATUS against the record: a bank in progress may show entering, running or done
    void bt_check_status(uint32_t v, Time t, const std::string& what) {
        bt_reads_++;
        if (bt_read_log_.size() < 80)
            bt_read_log_.push_back(fmt(" %.1f:%08x", t / 1e6, v));
        if (!limp_read_checked(t))
            return;
        std::string error;
        if (v & 0xFFF0E0E0u)
            error = "bits outside the fields set";
        if ((v >> 16 & 0xF) != bt_.causes)
            error = fmt("causes %x, %x expected", v >> 16 & 0xF, bt_.causes);
        bool was_busy = bt_.busy();
        for (int b = 0; b < 2; b++) {
            unsigned byte = v >> (8 * b) & 0xFF;
            int& state = bt_.state[b];
            const char* bank = b ? "B" : "A";
            if (state == BoardTestModel::NONE && byte != 0)
                error = fmt("bank %s shows %02x with no test started", bank, byte);
            else if (state == BoardTestModel::RUNNING) {
                if (byte == 1 || byte == 2) {
                    if (int(byte) < bt_.seen[b])
                        error = fmt("bank %s back to entering after running", bank);
                    bt_.seen[b] = int(byte);
                } else if (byte == 4 || byte == 12) {
                    state = BoardTestModel::DONE;
                    bt_.pass[b] = byte == 12;
                } else
                    error = fmt("bank %s shows %02x during its test", bank, byte);
            } else if (state == BoardTestModel::DONE && byte != (bt_.pass[b] ? 12u : 4u))
                error = fmt("bank %s shows %02x after it was done", bank, byte);
            else if (state == BoardTestModel::ABORTED && byte != 16)
                error = fmt("bank %s shows %02x, aborted expected", bank, byte);
        }
        if (was_busy && !bt_.busy()) {
            Time capture = t - spi_.duration(9) + SIGNATURE_CAPTURE;
            Time early = bt_last_busy_capture_ >= 0 ? bt_last_busy_capture_ : bt_busy_since_;
            Time shortest, longest;
            bt_duration(shortest, longest);
            bt_windows_.push_back({bt_busy_since_, capture});
            if (capture < bt_busy_since_ + shortest || early > bt_busy_since_ + longest)
                error = fmt("the test ended between %.1f and %.1f us after its start, %.1f to %.1f us expected",
                            (early - bt_busy_since_) / 1e6, (capture - bt_busy_since_) / 1e6, shortest / 1e6,
                            longest / 1e6);
        }
        if (bt_.busy())
            bt_last_busy_capture_ = t - spi_.duration(9) + SIGNATURE_CAPTURE;
        else
            bt_last_busy_capture_ = -1;
        if (!error.empty())
            fail_.fail(fmt("%s: BT_STATUS %08x at %.1f us, %s", what.c_str(), v, t / 1e6, error.c_str()));
    }

    // the four result registers of each bank that finished, against the march prediction
    void bt_results(int k, int bank) {
        BoardTest& b = tests_[size_t(k)];
        while (bank < 2 && !((b.banks >> bank & 1) && bt_.state[bank] == BoardTestModel::DONE))
            bank++;
        if (bank == 2) {
            bool aborted = false, failed = false;
            for (int x = 0; x < 2; x++)
                if (b.banks >> x & 1) {
                    aborted = aborted || bt_.state[x] == BoardTestModel::ABORTED;
                    failed = failed || (bt_.state[x] == BoardTestModel::DONE && !bt_.pass[x]);
                }
            b.outcome = aborted ? "aborted" : failed ? "fail" : "pass";
            bt_finish(k);
            return;
        }
        spi_.read(map_.bt_results[bank], 16, now_, [this, k, bank](const std::vector<uint8_t>& d, Time t) {
            BoardTest& b = tests_[size_t(k)];
            if (b.finished)
                return;
            uint32_t word[4];
            for (int i = 0; i < 4; i++)
                word[i] = uint32_t(d[4 * i]) << 24 | uint32_t(d[4 * i + 1]) << 16 | uint32_t(d[4 * i + 2]) << 8 | d[4 * i + 3];
            long errors = word[0] & 0xFFFF;
            int element = int(word[0] >> 24 & 15);
            uint32_t addr = word[1], expect = word[2], read = word[3];
            const MarchPrediction& pr = b.prediction[bank];
            std::string what = fmt("line %d: bank %c%s%s at %.1f us: %ld errors, first in E%d at %06x, expected %05x, "
                                   "read %05x", b.line, 'A' + bank, b.fault.on() && bank == b.fault_bank ? ", fault " : "",
                                   b.fault.on() && bank == b.fault_bank ? b.fault.name().c_str() : "", t / 1e6, errors,
                                   element, addr, expect, read);
            b.detail += fmt(" %c:%ld/E%d/%06x/%05x/%05x", 'A' + bank, errors, element, addr, expect, read);
            uint32_t field_mask = bank == 0 ? 0x3FFFF : 0xFFFF;
            if ((word[0] & 0xF0FF0000u) || (addr & ~0x1FFFFFu) || (expect & ~field_mask) || (read & ~field_mask))
                fail_.fail(what + ", bits outside the fields set");
            if (errors < pr.errors_min || errors > pr.errors_max)
                fail_.fail(what + fmt(", %ld to %ld errors predicted", pr.errors_min, pr.errors_max));
            if (bt_.pass[bank] != (errors == 0))
                fail_.fail(what + fmt(", pass %d", int(bt_.pass[bank])));
            if (errors > 0 && !pr.first.empty()) {
                bool found = false;
                std::string list;
                for (auto& f : pr.first) {
                    found = found || (f.element == element && f.addr == addr && f.expect == expect &&
                                      (f.read_known ? f.read == read : read != expect));
                    if (list.size() < 200)
                        list += fmt(" E%d %06x %05x %s%05x", f.element, f.addr, f.expect, f.read_known ? "" : "~", f.read);
                }
                if (!found)
                    fail_.fail(what + ", predicted first failure" + list);
            }
            bt_results(k, bank + 1);
        });
    }

    void bt_finish(int k) {
        BoardTest& b = tests_[size_t(k)];
        if (b.finished)
            return;
        b.finished = true;
        b.end = now_;
        if (b.fault_bank >= 0)
            sram_[b.fault_bank]->clear_fault();
        std::string want = b.expect;
        if (want.empty()) {
            want = "pass";
            for (int bank = 0; bank < 2; bank++)
                if ((b.banks >> bank & 1) && b.prediction[bank].errors_min > 0)
                    want = "fail";
        }
        if (b.outcome != want)
            fail_.fail(fmt("line %d: board test of %s%s ended %s, %s expected", b.line, b.banks == 3 ? "AB" : b.banks == 1 ? "A"
                           : b.banks == 2 ? "B" : "no bank", b.fault.on() ? (" with " + b.fault.name()).c_str() : "",
                           b.outcome.c_str(), want.c_str()));
        if (size_t(k + 1) < tests_.size() && tests_[size_t(k + 1)].chained)
            bt_begin(k + 1);
    }

    // a control reset clears the board test record; an sram reset aborts a test
    void bt_reset(int d, Time t) {
        if (d == D_CTRL) {
            bool busy = bt_.busy();
            bt_ = BoardTestModel{};
            if (busy)
                bt_ended(t, t + 2 * US);
            for (size_t k = 0; k < tests_.size(); k++)
                if (tests_[k].accepted && !tests_[k].finished && bt_owner_ == int(k)) {
                    tests_[k].outcome = "cleared";
                    bt_finish(int(k));
                }
            bt_owner_ = -1;
        } else if (d == D_SRAM && bt_.busy()) {
            for (int b = 0; b < 2; b++)
                if (bt_.state[b] == BoardTestModel::RUNNING)
                    bt_.state[b] = BoardTestModel::ABORTED;
            bt_ended(t, t + US);
        }
    }

    // stored frame and limp-home buffers in each bank, per panel and buffer code
    Region buffer_region(int p, int code) const {
        cdb::LimpGeometry g = cdb::limp_geometry(p, TB_CI_RASTER);
        const int widths[2] = {raster_[CLUSTER].slice_width, raster_[HUD].slice_width};
        const int lines[2] = {raster_[CLUSTER].va, raster_[HUD].va};
        return stored_region(p, code, widths, lines, code >= 2 ? g.base[code - 2] : 0, uint32_t(g.bank_words()));
    }

    // no write of any client may reach a buffer that a decoder has latched
    void latched_write(int bank, Time t, uint32_t addr) {
        // with the clock in phase the model itself moves commands to random addresses
        if (!top_->store_probed || TB_CI_RASTER == 2 || sram_[bank]->in_phase)
            return;
        for (int p = 0; p < 2; p++) {
            if (!(top_->latch_valid >> p & 1))
                continue;
            int code = int(top_->latch_code >> (2 * p) & 3);
            if (!buffer_region(p, code).holds(addr))
                continue;
            if (latched_writes_++ < 5)
                fail_.fail(fmt("SRAM %c write at %u at %.3f us, inside %s buffer %d that the decoders have latched",
                               'A' + bank, addr, t / 1e6, panel_name(p), code));
        }
    }

    void icon_command(int icon, int rows, int pattern, Time start) {
        std::vector<uint8_t> bytes;
        for (int row = 0; row < rows; row++)
            for (int b = 0; b < 32; b++) {
                int col = b * 2;
                auto cov = [&](int x) {
                    int dx = x - 32, dy = row - 20;
                    int v = pattern == 0 ? 15 - std::min(15, (dx * dx + dy * dy) / 40) : ((x + row) % 16);
                    return std::max(0, v);
                };
                bytes.push_back(uint8_t(cov(col) << 4 | cov(col + 1)));
            }
        uint32_t offset = uint32_t(icon) * 0x800;
        Time t = start;
        spi_.write(map_.icon_base + offset, bytes, t, [this, offset, bytes](const std::vector<uint8_t>&, Time done) {
            for (size_t i = 0; i < bytes.size(); i++)
                icons_.write_byte(offset + uint32_t(i), bytes[i]);
            for (int p = 0; p < 2; p++)
                board_[p]->icon_write(done, icons_);
        });
    }

    void slot_write(int panel, int index, const Slot& s) {
        uint32_t base = map_.slot_base[panel] + uint32_t(index) * 8;
        uint32_t pos = uint32_t(s.x & 0x7FF) << 16 | uint32_t(s.y & 0x3FF);
        uint32_t cfg = uint32_t(s.enable) << 31 | uint32_t(s.icon & 31) << 24 | (s.rgb & 0xFFFFFF);
        Time now = now_;
        spi_.write32(base, pos, now);
        spi_.write32(base + 4, cfg, now, [this, panel, index, s](const std::vector<uint8_t>&, Time done) {
            board_[panel]->slot_write(done, index, s);
            telltale_writes_[panel]++;
            SlotTable before = slot_log_[panel].empty() ? SlotTable{} : slot_log_[panel].back().second;
            SlotTable after = before;
            after[size_t(index)] = s;
            slot_log_[panel].push_back({done, after});
            if (latency_on_[panel]) {
                TelltaleWrite w;
                w.done = done;
                w.slot = index;
                w.before = before;
                w.after = after;
                w.row_shown.assign(size_t(raster_[panel].va), 0);
                tt_writes_[panel].push_back(w);
            }
        });
    }

    void domain_reset(int d, Time t, Time length) {
        force_ |= uint8_t(1u << d);
        Time frame = Time(raster_[CLUSTER].frame_period_ps());
        switch (d) {
        case D_CTRL:
            // the supervisor restarts in hold, its slot tables are cleared, and the
            // output domains restart with it
            for (int p = 0; p < 2; p++) {
                board_[p]->fault_event(t, "control reset", true);
                board_[p]->exempt(t, t + length + frame);
                // the output raster restarts, so the frame it is in is cut however long it runs
                board_[p]->cut(t, t + length);
                for (int s = 0; s < 32; s++)
                    board_[p]->slot_write(t + length, s, Slot{});
                slot_log_[p].push_back({t + length, SlotTable{}});
            }
            access_after_reset_ = D_CTRL;
            break;
        case D_CODEC:
        case D_SRAM:
            break;
        case D_OUT_CL:
        case D_OUT_HUD: {
            int p = d == D_OUT_CL ? CLUSTER : HUD;
            board_[p]->cut(t, t + length);
            board_[p]->relock(t + length);
            break;
        }
        case D_RX_CL:
        case D_RX_HUD: {
            int p = d == D_RX_CL ? CLUSTER : HUD;
            board_[p]->fault_event(t, "receiver reset", true);
            break;
        }
        }
        reset_log_.push_back(fmt("%s reset at %.1f us for %.1f us", domain_names[d], t / 1e6, length / 1e6));
    }

    // corrupt one stored word of the frame that hold shows, found by its content
    void corrupt(int panel, int slice, int line, int word, Time t) {
        int frame = board_[panel]->expected_last_good(t);
        if (frame < 0) {
            fail_.fail(fmt("%s corrupt at %.1f us: no last good frame to corrupt", panel_name(panel), t / 1e6));
            return;
        }
        const Raster& r = raster_[panel];
        int bank = panel == CLUSTER ? (slice < 2 ? 0 : 1) : slice;
        auto words = board_[panel]->encoded_line(frame, slice, line);
        const auto& mem = sram_[bank]->memory();
        long found = -1;
        int matches = 0;
        for (size_t a = 0; a + words.size() < mem.size(); a++) {
            if (mem[a] != words[0])
                continue;
            if (std::equal(words.begin(), words.end(), mem.begin() + long(a))) {
                found = long(a);
                matches++;
            }
        }
        if (matches != 1) {
            fail_.fail(fmt("%s corrupt: line %d of slice %d of frame %d found %d times in the SRAM", panel_name(panel),
                           line, slice, frame, matches));
            return;
        }
        (void)r;
        sram_[bank]->corrupt(uint32_t(found + word), 0x0100);
        board_[panel]->corruption({t, frame, slice, line});
        reset_log_.push_back(fmt("%s word %ld of bank %c corrupted at %.1f us (frame %d slice %d line %d)",
                                 panel_name(panel), found + word, 'A' + bank, t / 1e6, frame, slice, line));
    }

    const SlotTable& slots_at(int panel, Time t) const {
        static const SlotTable empty{};
        const SlotTable* s = &empty;
        for (auto& h : slot_log_[panel])
            if (h.first <= t)
                s = &h.second;
        return *s;
    }

    // write-to-panel latency over the picture that the scoreboard matched. A write
    // is complete once a whole frame after it has shown every touched row.
    void telltale_latency(int panel, const OutFrame& out) {
        Scoreboard& sb = *board_[panel];
        const Raster& r = raster_[panel];
        char mode = sb.modes.back();
        int frame = sb.shown.back();
        std::shared_ptr<Picture> held;
        const Picture* video = nullptr;
        if (mode == 'L')
            video = &source_[panel]->sent[size_t(frame)].picture;
        else if (mode == 'H')
            video = (held = sb.decoded(frame, sb.shown_concealed.back() != 0)).get();
        else if (mode != 'B')
            return;
        if (out.line_start.size() < size_t(r.va))
            return;
        double beat = double(out.line_start[1] - out.line_start[0]) / r.beats_total();
        Time limit = Time(double(r.vt + 2) * beat * r.beats_total());
        std::vector<uint32_t> black(size_t(r.ha), 0), before(size_t(r.ha)), after(size_t(r.ha)), now(size_t(r.ha));
        for (auto& w : tt_writes_[panel]) {
            if (w.complete)
                continue;
            bool whole = true;
            for (int y = 0; y < r.va; y++) {
                if (w.row_shown[size_t(y)])
                    continue;
                if (mode == 'L' && !source_[panel]->sent[size_t(frame)].delivered[size_t(y)]) {
                    whole = false;
                    continue;
                }
                const uint32_t* v = video ? &video->pixels[size_t(y) * r.ha] : black.data();
                std::copy(v, v + r.ha, before.begin());
                std::copy(v, v + r.ha, after.begin());
                std::copy(v, v + r.ha, now.begin());
                overlay_line(w.before, icons_, y, r.ha, r.va, before.data());
                overlay_line(w.after, icons_, y, r.ha, r.va, after.data());
                overlay_line(slots_at(panel, out.line_start[size_t(y)]), icons_, y, r.ha, r.va, now.data());
                const uint32_t* seen = &out.picture.pixels[size_t(y) * r.ha];
                int first = -1;
                bool shows = true;
                for (int x = 0; x < r.ha; x++) {
                    if (before[size_t(x)] == after[size_t(x)])
                        continue;
                    if (first < 0)
                        first = x;
                    if (seen[x] == before[size_t(x)] || (seen[x] != after[size_t(x)] && seen[x] != now[size_t(x)]))
                        shows = false;
                }
                if (first < 0)
                    continue;
                if (!shows || out.line_start[size_t(y)] <= w.done) {
                    whole = false;
                    continue;
                }
                w.row_shown[size_t(y)] = 1;
                Time latency = out.line_start[size_t(y)] + Time(double(first / r.ppc) * beat) - w.done;
                if (w.first < 0 || latency < w.first) {
                    w.first = latency;
                    w.mode = mode;
                }
                w.longest = std::max(w.longest, latency);
            }
            if (whole && out.line_start[0] > w.done) {
                w.complete = true;
                w.limit = limit;
                if (w.first < 0)
                    fail_.fail(fmt("%s telltale write to slot %d at %.1f us changed no pixel", panel_name(panel), w.slot,
                                   w.done / 1e6));
                else if (w.longest > limit)
                    fail_.fail(fmt("%s telltale write to slot %d at %.1f us: a touched row shown %.1f us after it, "
                                   "above one frame and two lines (%.1f us)", panel_name(panel), w.slot, w.done / 1e6,
                                   w.longest / 1e6, limit / 1e6));
            }
        }
    }

    void set_inputs() {
        Vtb_top& d = *top_;
        d.osc_25m = osc_;
        d.reset_n = reset_n_;
        d.cl_a_rx_clk = source_[CLUSTER]->pins[0].clk;
        d.cl_a_rx_data = source_[CLUSTER]->pins[0].data;
        d.cl_b_rx_clk = source_[CLUSTER]->pins[1].clk;
        d.cl_b_rx_data = source_[CLUSTER]->pins[1].data;
        d.hud_rx_clk = source_[HUD]->pins[0].clk;
        d.hud_rx_data = source_[HUD]->pins[0].data;
        d.spi_sck = spi_.sck;
        d.spi_cs_n = spi_.cs_n;
        d.spi_mosi = spi_.mosi;
        d.sra_dq = sram_[0]->bus(d.sra_dq__out, d.sra_dq__en);
        d.sra_dqp = sram_[0]->bus_parity(d.sra_dqp__out, d.sra_dqp__en);
        d.srb_dq = sram_[1]->bus(d.srb_dq__out, d.srb_dq__en);
        d.force_reset = force_;
        d.limp_preset = preset_;
        d.limp_preset_state = preset_state_;
    }

    void observe(Time t) {
        Vtb_top& d = *top_;
        bool sram_reset = (d.domain_reset >> 2) & 1;
        SramPins a{d.sra_addr, d.sra_clk, d.sra_ce_n, d.sra_we_n, d.sra_dq__out, d.sra_dq__en,
                   d.sra_dqp__out, d.sra_dqp__en, d.sra_ce2, d.sra_ce3_n, d.sra_bw_n, d.sra_adv_ld_n,
                   d.sra_cen_n, d.sra_oe_n, d.sra_zz, d.sra_mode, sram_reset};
        // bank b straps: ce2 high, ce3# low, bw# low, adv/ld# low, zz low, mode low, parity open
        SramPins b{d.srb_addr, d.srb_clk, d.srb_ce_n, d.srb_we_n, d.srb_dq__out, d.srb_dq__en,
                   0, 0, 1, 0, 0, 0, d.srb_cen_n, d.srb_oe_n, 0, 0, sram_reset};
        sram_[0]->observe(t, a);
        sram_[1]->observe(t, b);
        receiver_[CLUSTER]->sample(t, LinkPins{d.cl_a_tx_clk, d.cl_a_tx_data}, LinkPins{d.cl_b_tx_clk, d.cl_b_tx_data});
        receiver_[HUD]->sample(t, LinkPins{d.hud_tx_clk, d.hud_tx_data}, LinkPins{});
        for (int p = 0; p < 2; p++) {
            bool c = (d.commit >> p) & 1;
            if (c && !commit_q_[p]) {
                commits_[p].push_back(t);
                board_[p]->commit(t, d.store_probed ? int((d.commit_buffer >> p) & 1) : -1);
            }
            commit_q_[p] = c;
            board_[p]->latch_probed = d.store_probed;
            bool l = (d.latch >> p) & 1;
            if (l && !latch_q_[p])
                board_[p]->latch(t);
            latch_q_[p] = l;
            bool v = (d.verdict_valid >> p) & 1;
            if (v && !verdict_q_[p])
                verdict_log_[p].push_back(fmt("%.1f:%s%02x/%u", t / 1e6, ((d.verdict_good >> p) & 1) ? "good" : "bad",
                                              unsigned((d.verdict_cause >> (5 * p)) & 31),
                                              unsigned(d.verdict_counter >> (32 * p))));
            verdict_q_[p] = v;
            // a lane 0 or 1 drawn beyond the clean offset of its fast-training sampling point
            // reads wrong bits until its first sweep ends, so that panel's frames are judged only
            // once lanes_centred is high as well
            bool centred = !d.rx_status_probed || (d.lanes_centred >> p) & 1;
            bool al = (d.aligned >> p) & 1 && (judge_from_alignment_[p] || centred);
            if (al != aligned_q_[p])
                board_[p]->alignment(t, al);
            aligned_q_[p] = al;
            uint8_t state = uint8_t(((d.aligned >> p) & 1) | ((d.locked >> p) & 1) << 1 | ((d.dl_valid >> p) & 1) << 2);
            if (state != state_q_[p])
                state_log_[p].push_back(fmt("%.1f:%s%s%s", t / 1e6, state & 1 ? "aligned" : "unaligned",
                                            state & 2 ? "+locked" : "", state & 4 ? "+dl_valid" : ""));
            state_q_[p] = state;
            bool ov = (d.overrun >> p) & 1;
            if (ov && !overrun_q_[p]) {
                overruns_[p]++;
                board_[p]->overrun(t);
            }
            overrun_q_[p] = ov;
            bool h = (d.sv_hold >> p) & 1;
            if (h != hold_q_[p]) {
                hold_log_[p].push_back({t, h});
                board_[p]->hold_level(t, h);
            }
            hold_q_[p] = h;
        }
        uint8_t resets = d.domain_reset;
        uint8_t ended = uint8_t(reset_q_ & ~resets);
        uint8_t started = uint8_t(resets & ~reset_q_);
        // a control reset returns every limp-home field to its reset value, and an
        // sram reset fails a running load
        if (started >> D_CTRL & 1) {
            limp_ = LimpModel{};
            limp_resets_.push_back({t, INT64_MAX});
            control_resets_.push_back({t, INT64_MAX});
            bt_reset(D_CTRL, t);
        }
        if (ended >> D_CTRL & 1 && !control_resets_.empty())
            control_resets_.back().second = t;
        if (started >> D_SRAM & 1)
            bt_reset(D_SRAM, t);
        if (started >> D_SRAM & 1) {
            if (limp_.loading) {
                limp_.loading = false;
                limp_.causes = 0x80;
            }
            limp_resets_.push_back({t, INT64_MAX});
        }
        for (int k : {D_CTRL, D_SRAM})
            if (ended >> k & 1)
                for (auto& r : limp_resets_)
                    if (r.second == INT64_MAX)
                        r.second = t;
        for (int k = 0; k < DOMAINS; k++)
            if ((ended >> k & 1) && (status_access_ >> k & 1) && !(force_ >> k & 1)) {
                status_access_ &= uint8_t(~(1u << k));
                status_access(k, t);
            }
        for (size_t w = 0; w < waits_.size();)
            if (waits_[w].first()) {
                auto then = waits_[w].second;
                waits_.erase(waits_.begin() + long(w));
                then();
            } else
                w++;
        // every codec or sram reset edge, power-up included, goes to the commit prediction
        for (int d : {D_CODEC, D_SRAM})
            if ((resets ^ reset_q_) >> d & 1)
                for (int p = 0; p < 2; p++)
                    board_[p]->store_reset(t, d == D_SRAM, (resets >> d) & 1);
        for (int p = 0; p < 2; p++) {
            int d = p == CLUSTER ? D_OUT_CL : D_OUT_HUD;
            if ((resets ^ reset_q_) >> d & 1) {
                board_[p]->output_reset(t, (resets >> d) & 1);
                if (!((resets >> d) & 1))
                    board_[p]->output_release(t);
            }
            if ((resets ^ reset_q_) >> D_CTRL & 1)
                board_[p]->control_reset(t, (resets >> D_CTRL) & 1);
        }
        if (!preloads_.empty())
            limp_preset(t, ended);
        if (ended && access_after_reset_ >= 0 && (ended >> access_after_reset_) & 1 && !(force_ >> access_after_reset_ & 1)) {
            // a slot write that starts in the first control cycle after the reset ends
            Slot s;
            s.enable = true;
            s.icon = 0;
            s.x = 4;
            s.y = 2;
            s.rgb = 0x20E040;
            slot_write(CLUSTER, 30, s);
            access_after_reset_ = -1;
        }
        reset_q_ = resets;
        uint8_t program_n = d.cfg_program_n;
        if (program_n != program_n_q_)
            program_n_log_.push_back({t, program_n});
        program_n_q_ = program_n;
        training_.observe(t, d);
        for (int p = 0; p < 2; p++)
            while (!receiver_[p]->done.empty()) {
                size_t checked = board_[p]->modes.size();
                board_[p]->check(receiver_[p]->done.front());
                if (latency_on_[p] && board_[p]->modes.size() > checked)
                    telltale_latency(p, receiver_[p]->done.front());
                receiver_[p]->done.pop_front();
            }
    }

    void loop(Time end) {
        Time osc_half = Time(20000.0 * (1.0 - osc_ppm_ * 1e-6));
        Time osc_next = osc_half;
        Time reset_release = 2 * US;
        size_t next_action = 0;
        Time t = 0;
        top_->eval();
        while (t < end && !context_->gotFinish()) {
            if (fail_.count >= 30 && !stopped_early_) {
                // enough to diagnose, and a planted fault ends sooner
                stopped_early_ = true;
                std::printf("  stopping early after %d errors\n", fail_.count);
                break;
            }
            Time next = std::min({osc_next, source_[0]->next_time(), source_[1]->next_time(), spi_.next_time(),
                                  sram_[0]->next_time(), sram_[1]->next_time(), end});
            if (reset_n_ == 0)
                next = std::min(next, reset_release);
            if (next_action < actions_.size())
                next = std::min(next, actions_[next_action].time);
            for (auto& la : late_actions_)
                next = std::min(next, la.time);
            if (top_->eventsPending())
                next = std::min(next, Time(top_->nextTimeSlot()));
            if (next < t)
                next = t;
            t = next;
            now_ = t;
            context_->time(uint64_t(t));

            if (t >= osc_next) {
                osc_ ^= 1;
                osc_next += osc_half;
            }
            if (reset_n_ == 0 && t >= reset_release)
                reset_n_ = 1;
            while (next_action < actions_.size() && actions_[next_action].time <= t)
                actions_[next_action++].run();
            for (size_t i = 0; i < late_actions_.size();)
                if (late_actions_[i].time <= t) {
                    auto run = late_actions_[i].run;
                    late_actions_.erase(late_actions_.begin() + long(i));
                    run();
                } else
                    i++;
            for (int p = 0; p < 2; p++) {
                source_[p]->fire(t);
                if (source_[p]->frame_index() != frame_seen_[p]) {
                    frame_seen_[p] = source_[p]->frame_index();
                    training_.frame_start(p, t);
                }
            }
            for (auto& la : line_actions_)
                if (!la.done && source_[la.panel]->frame_index() == la.frame && source_[la.panel]->line_index() >= la.line) {
                    la.done = true;
                    la.run();
                }
            if (spi_.next_time() <= t)
                spi_.fire(t, top_->spi_miso);
            sram_[0]->fire(t);
            sram_[1]->fire(t);

            set_inputs();
            top_->eval();
            observe(t);
            if ((++evals_ & 0xFFFFF) == 0) {
                auto now = std::chrono::steady_clock::now();
                if (now - heartbeat_ > std::chrono::seconds(60)) {
                    heartbeat_ = now;
                    std::printf("  at %.1f us of %.1f us\n", t / 1e6, end / 1e6);
                    std::fflush(stdout);
                }
            }

            for (int p = 0; p < 2; p++)
                while (stops_seen_[p] < source_[p]->stop_log.size()) {
                    auto s = source_[p]->stop_log[stops_seen_[p]++];
                    if (s.second)
                        board_[p]->fault_event(s.first, "link clock stopped", true);
                    else {
                        Time last_start = s.first;
                        for (auto& f : source_[p]->sent)
                            if (f.lines_sent > 0 && f.start <= s.first)
                                last_start = f.start;
                        board_[p]->fault_event(last_start + Time(1.25 * raster_[p].frame_period_ps()), "frame timeout", true);
                    }
                }
        }
        end_time_ = t;
    }

    void finish() {
        training_.finish(fail_);
        for (int p = 0; p < 2; p++)
            board_[p]->check_running(receiver_[p]->open_start(), end_time_);
        for (int p = 0; p < 2; p++) {
            for (auto& w : tt_writes_[p])
                if (!w.complete)
                    fail_.fail(fmt("%s telltale write to slot %d at %.1f us not shown on every touched row of a whole frame "
                                   "by the end of the run", panel_name(p), w.slot, w.done / 1e6));
            if (latency_on_[p] && tt_writes_[p].empty())
                fail_.fail(fmt("%s: no telltale write to measure", panel_name(p)));
        }
        for (int p = 0; p < 2; p++)
            for (auto& e : receiver_[p]->stream_errors)
                fail_.fail(fmt("%s output: %s", panel_name(p), e.c_str()));
        // with the clock in phase the bus checks are reported, and the line crcs must find it
        for (int b = 0; b < 2; b++)
            for (auto& m : sram_[b]->messages)
                if (sram_[b]->in_phase)
                    std::printf("  %s\n", m.c_str());
                else
                    fail_.fail(m);
        if (counter_reads_done_ != counter_reads_planned_)
            fail_.fail(fmt("%d of %d CRC counter reads completed", counter_reads_done_, counter_reads_planned_));

        for (auto& l : loads_)
            if (!l.finished)
                fail_.fail(fmt("line %d: the %s limp-home load did not end by the end of the run", l.line,
                               panel_name(l.panel)));
        for (auto& l : preloads_)
            if (!l.checked)
                fail_.fail(fmt("line %d: the %s limp-home preload was never set", l.line, panel_name(l.panel)));
        if (limp_status_done_ != limp_status_planned_)
            fail_.fail(fmt("%d of %d limp_status reads completed", limp_status_done_, limp_status_planned_));
        if (status_access_)
            fail_.fail("a reset with a status access did not end by the end of the run");

        // PROGRAMN released up to the second key, then held low to the end
        if (int(usercode_log_.size()) != usercode_planned_)
            fail_.fail(fmt("%zu of %d USERCODE reads completed", usercode_log_.size(), usercode_planned_));
        if (int(status_log_.size()) != status_planned_)
            fail_.fail(fmt("%zu of %d status reads completed", status_log_.size(), status_planned_));
        Time fall = -1;
        for (auto& e : program_n_log_) {
            if (e.second == 0 && fall < 0)
                fall = e.first;
            else if (e.second != 0 && fall >= 0)
                fail_.fail(fmt("cfg_program_n released at %.1f us after the reboot request", e.first / 1e6));
        }
        if (!reboot_planned_ && fall >= 0)
            fail_.fail(fmt("cfg_program_n low at %.1f us with no reboot request", fall / 1e6));
        if (reboot_planned_) {
            if (second_key_done_ < 0)
                fail_.fail("the reboot request was not written");
            else if (fall < 0)
                fail_.fail("no reboot request seen at cfg_program_n");
            else if (fall <= first_key_done_ || fall > second_key_done_ + US)
                fail_.fail(fmt("cfg_program_n fell at %.1f us, the keys ended at %.1f and %.1f us", fall / 1e6,
                               first_key_done_ / 1e6, second_key_done_ / 1e6));
        }
        if (program_n_q_ != (reboot_planned_ ? 0 : 1))
            fail_.fail(fmt("cfg_program_n is %d at the end", int(program_n_q_)));

        // signature reads against the frames at the pins
        for (int p = 0; p < 2; p++)
            board_[p]->number_frames();
        for (auto& r : signature_reads_)
            signature_check(r);
        if (int(signature_reads_.size()) != signature_planned_)
            fail_.fail(fmt("%zu of %d signature reads issued", signature_reads_.size(), signature_planned_));
        for (auto& b : tests_)
            if (!b.finished)
                fail_.fail(fmt("line %d: the board test did not end by the end of the run", b.line));
        if (bt_status_done_ != bt_status_planned_)
            fail_.fail(fmt("%d of %d bt_status reads completed", bt_status_done_, bt_status_planned_));
        if (latched_writes_ > 5)
            fail_.fail(fmt("%ld writes inside latched buffers in all", latched_writes_));

        for (auto& c : checks_) {
            int p = c.args[0] == "hud" ? HUD : CLUSTER;
            Scoreboard& sb = *board_[p];
            std::string modes = sb.mode_string();
            if (c.keyword == "require") {
                const std::string& what = c.args[1];
                int n = c.args.size() > 2 ? int(to_long(c.args[2])) : 1;
                int count = 0;
                if (what == "live")
                    count = sb.live_frames;
                else if (what == "hold")
                    count = sb.hold_frames;
                else if (what == "black")
                    count = sb.black_frames;
                else if (what == "limp")
                    count = sb.limp_frames;
                else if (what == "concealed")
                    count = sb.concealed_frames;
                else if (what == "checked")
                    count = sb.frames_checked;
                else if (what == "short_live")
                    count = sb.short_live_frames;
                else if (what == "return") {
                    // live, then hold, then live again
                    auto l1 = modes.find('L');
                    auto h = l1 == std::string::npos ? l1 : modes.find('H', l1);
                    auto l2 = h == std::string::npos ? h : modes.find('L', h);
                    count = l2 == std::string::npos ? 0 : 1;
                } else if (what == "telltales")
                    count = telltale_writes_[p];
                else if (what == "pattern")
                    count = sb.pattern_frames;
                else if (what == "pattern_hold")
                    count = sb.pattern_hold;
                else if (what == "pattern_live")
                    count = sb.pattern_live;
                else if (what == "record")
                    count = record_matches_[p];
                else if (what == "model")
                    count = model_matches_[p];
                else if (what == "signatures")
                    count = int(signature_log_[p].size());
                else if (what == "telltales_live" || what == "telltales_hold") {
                    // measured writes whose change first showed in a frame of that mode
                    char m = what == "telltales_live" ? 'L' : 'H';
                    for (auto& w : tt_writes_[p])
                        count += w.complete && w.first >= 0 && w.mode == m;
                } else {
                    fail_.fail(fmt("line %d: unknown requirement '%s'", c.line, what.c_str()));
                    continue;
                }
                if (count < n)
                    fail_.fail(fmt("%s: %s seen %d times, at least %d needed", panel_name(p), what.c_str(), count, n));
            } else if (c.keyword == "commits") {
                Time from = 20 * US + Time(to_double(c.args[1]) * 1e6), to = 20 * US + Time(to_double(c.args[2]) * 1e6);
                Time line = Time(raster_[p].line_period_ps());
                int good = 0, missed = 0;
                for (auto& f : source_[p]->sent) {
                    if (f.record_end < from || f.record_end > to || !f.crc_ok || !f.record_valid || !f.timing_ok ||
                        f.after_restart)
                        continue;
                    good++;
                    bool seen = false;
                    for (Time ct : commits_[p])
                        if (ct > f.record_end - 2 * line && ct < f.record_end + 6 * line)
                            seen = true;
                    if (!seen) {
                        missed++;
                        fail_.fail(fmt("%s input frame %d: no commit within six lines of its verdict", panel_name(p), f.index));
                    }
                }
                if (good == 0)
                    fail_.fail(fmt("%s: no good frame in the commit window", panel_name(p)));
            } else if (c.keyword == "commit_of") {
                // a pulse from two lines before to six lines after the frame's record line ends
                size_t f = size_t(to_long(c.args[1]));
                auto& sent = source_[p]->sent;
                if (f >= sent.size() || sent[f].record_end < 0) {
                    fail_.fail(fmt("line %d: %s input frame %zu was not sent whole", c.line, panel_name(p), f));
                    continue;
                }
                Time line = Time(raster_[p].line_period_ps());
                Time at = -1;
                for (Time ct : commits_[p])
                    if (ct > sent[f].record_end - 2 * line && ct < sent[f].record_end + 6 * line)
                        at = ct;
                bool want = c.args[2] == "yes";
                if (want != (at >= 0))
                    fail_.fail(fmt("line %d: %s input frame %zu %s, record line ended at %.1f us", c.line, panel_name(p), f,
                                   at >= 0 ? fmt("committed at %.1f us", at / 1e6).c_str() : "not committed",
                                   sent[f].record_end / 1e6));
            }
        }
    }

    void report(double seconds) {
        std::printf("  simulated %.1f us in %.1f s, %ld evaluations\n", end_time_ / 1e6, seconds, evals_);
        for (auto& l : reset_log_)
            std::printf("  %s\n", l.c_str());
        for (int p = 0; p < 2; p++) {
            Scoreboard& sb = *board_[p];
            std::printf("  %s: %zu input frames, %d output frames checked (%d live, %d hold, %d black, %d limp-home), "
                        "%d concealed, %zu commits\n", panel_name(p), source_[p]->sent.size(), sb.frames_checked,
                        sb.live_frames, sb.hold_frames, sb.black_frames, sb.limp_frames, sb.concealed_frames,
                        commits_[p].size());
            std::printf("  %s modes %s, %d lines fell back to decoded mid-line, %d black lines at a store reset\n",
                        panel_name(p), sb.mode_string().c_str(), sb.spliced_lines, sb.blanked_lines);
            if (sb.short_live_frames)
                std::printf("  %s %d live frames with short lines, %d short lines spliced onto the decoded line\n",
                            panel_name(p), sb.short_live_frames, sb.short_spliced);
            if (sb.limp_frames) {
                // runs of the picture shown in hold, from the first output frame of each run
                std::string runs;
                auto kind = [&](size_t k) {
                    int f = sb.shown[k];
                    return StorePrediction::is_limp(f) || f == -1 ? f : f >= 0 ? 0 : -2;
                };
                for (size_t k = 0; k < sb.shown.size(); k++) {
                    int f = kind(k);
                    if (k && f == kind(k - 1))
                        continue;
                    size_t n = k;
                    while (n < sb.shown.size() && kind(n) == f)
                        n++;
                    std::string what = StorePrediction::is_limp(f) ? fmt("limp-home %d", StorePrediction::LIMP_FRAME - f)
                                       : f == -1 ? std::string("black") : f == 0 ? std::string("input") : std::string("other");
                    runs += fmt(" %s from %zu (%zu)", what.c_str(), k, n - k);
                }
                std::printf("  %s pictures by output frame:%s\n", panel_name(p), runs.c_str());
            }
            std::printf("  %s %d compositor overruns, %d lines matched a render cut short, %d lines sent just before a "
                        "link failure shown live\n", panel_name(p), overruns_[p], sb.truncated_lines, sb.borderline_lines);
            std::printf("  %s lane skews in bits%s\n", panel_name(p), source_[p]->skews().c_str());
            std::string totals;
            for (int v : sb.vt)
                totals += fmt(" %d", v);
            std::printf("  %s vertical totals%s\n", panel_name(p), totals.c_str());
            if (sb.live_frames)
                std::printf("  %s live latency %.2f to %.2f lines, line 0 lag %.2f to %.2f lines\n", panel_name(p),
                            sb.latency_min, sb.latency_max, sb.line0_lag_min, sb.line0_lag_max);
            auto join = [](const std::vector<std::string>& v, size_t most) {
                std::string out;
                for (size_t i = 0; i < v.size() && i < most; i++)
                    out += " " + v[i];
                if (v.size() > most)
                    out += " ...";
                return out;
            };
            std::string expected;
            for (auto& f : source_[p]->sent)
                if (f.record_end >= 0)
                    expected += fmt(" %.1f:%u%s", f.record_end / 1e6, f.counter,
                                    f.crc_ok && f.record_valid && f.timing_ok && !f.after_restart ? "" : "*");
            std::printf("  %s receiver verdicts, probed (us:cause/counter)%s\n", panel_name(p), join(verdict_log_[p], 40).c_str());
            std::printf("  %s records sent (us:counter, * faulty)%s\n", panel_name(p), expected.c_str());
            std::printf("  %s aligned, ot_locked and dl_valid, probed%s\n", panel_name(p), join(state_log_[p], 30).c_str());
            std::string holds;
            for (auto& h : hold_log_[p])
                holds += fmt(" %.1f:%s", h.first / 1e6, h.second ? "hold" : "live");
            std::printf("  %s sv_hold%s\n", panel_name(p), holds.c_str());
            std::string commits;
            for (Time c : commits_[p])
                commits += fmt(" %.1f", c / 1e6);
            std::printf("  %s commits, probed (us)%s\n", panel_name(p), commits.c_str());
            std::string latch = sb.latch_probed ? fmt("decoder latch %.2f to %.2f lines from the boundary at the pins",
                                                      sb.latch_offset_min, sb.latch_offset_max)
                                                : std::string("decoder latch and committed buffer not probed");
            std::printf("  %s commit prediction: %d commits and %d skips as predicted, %d frames either way, "
                        "%d output frames with two or more allowed frames, at most %zu branches, %s\n",
                        panel_name(p), sb.commits_seen, sb.skips_seen, sb.commits_either, sb.open_frames,
                        sb.prediction.most_branches, latch.c_str());
            if (latency_on_[p])
                for (char m : {'L', 'H', 'B'}) {
                    int n = 0;
                    Time first = 0, longest = 0, limit = 0;
                    for (auto& w : tt_writes_[p])
                        if (w.complete && w.first >= 0 && w.mode == m) {
                            n++;
                            first = std::max(first, w.first);
                            longest = std::max(longest, w.longest);
                            limit = std::max(limit, w.limit);
                        }
                    if (n)
                        std::printf("  %s telltale latency, %d writes first shown in %s frames: first changed pixel at most "
                                    "%.1f us, every touched row within %.1f us, limit %.1f us\n", panel_name(p), n,
                                    m == 'L' ? "live" : m == 'H' ? "hold" : "black", first / 1e6, longest / 1e6,
                                    limit / 1e6);
                }
            if (latency_on_[p]) {
                Time first = 0, longest = 0;
                for (auto& w : tt_writes_[p]) {
                    first = std::max(first, w.first);
                    longest = std::max(longest, w.longest);
                }
                std::printf("  %s telltale latency, largest of %zu writes: first changed pixel %.1f us, touched row %.1f us\n",
                            panel_name(p), tt_writes_[p].size(), first / 1e6, longest / 1e6);
            }
            if (receiver_[p]->clock_errors())
                std::printf("  %s output clock lane errors %d\n", panel_name(p), receiver_[p]->clock_errors());
        }
        for (auto& l : loads_)
            std::printf("  limp-home load of line %d: %s target %d, %zu bytes in %zu transfers, fault %s, start %.1f, "
                        "free %.1f, data end %.1f, commit %.1f, end %.1f us, %d polls, %s\n", l.line, panel_name(l.panel),
                        l.target, l.stream.bytes.size(), l.transfers.size(), l.fault.c_str(), l.start_done / 1e6,
                        l.free_at / 1e6, l.data_end / 1e6, l.commit_done / 1e6, l.end / 1e6, l.polls,
                        l.outcome.empty() ? "no outcome" : l.outcome.c_str());
        for (auto& l : preloads_)
            std::printf("  limp-home preload of line %d: %s index %d, picture %u, %zu words written into the SRAM models "
                        "at time zero, loader valid and index %d set at %.1f us, not loaded over SPI%s\n", l.line,
                        panel_name(l.panel), l.index, l.seed, l.words, l.wrong_index ? !l.index : l.index, l.set / 1e6,
                        l.wrong_index ? ", the other index given to the loader" : "");
        if (limp_reads_ || limp_status_planned_)
            std::printf("  LH_STATUS reads %d, %d not checked across a reset (us:value)%s\n", limp_reads_, limp_unchecked_,
                        std::accumulate(limp_log_.begin(), limp_log_.end(), std::string()).c_str());
        if (!counter_log_.empty())
            std::printf("  line CRC counters read (us:value)%s\n",
                        std::accumulate(counter_log_.begin(), counter_log_.end(), std::string()).c_str());
        for (int b = 0; b < 2; b++)
            if (sram_[b]->in_phase)
                std::printf("  SRAM %c clocked in phase: %ld address hold failures, %ld commands at a corrupted address\n",
                            'A' + b, sram_[b]->address_hold_failures, sram_[b]->corrupted_commands);
        for (int p = 0; p < 2; p++)
            if (board_[p]->unchecked_frames)
                std::printf("  %s: %d output frames with decoded lines not compared\n", panel_name(p),
                            board_[p]->unchecked_frames);
        if (!access_log_.empty())
            std::printf("  LH_STATUS reads in the first cycle after a reset (domain us:value)%s\n",
                        std::accumulate(access_log_.begin(), access_log_.end(), std::string()).c_str());
        if (status_planned_)
            std::printf("  status reads (panel us:value)%s\n",
                        std::accumulate(status_log_.begin(), status_log_.end(), std::string()).c_str());
        if (usercode_planned_ || reboot_planned_) {
            std::string pin;
            for (auto& e : program_n_log_)
                pin += fmt(" %.1f:%d", e.first / 1e6, int(e.second));
            std::printf("  USERCODE reads (us:value)%s\n", std::accumulate(usercode_log_.begin(), usercode_log_.end(),
                                                                          std::string()).c_str());
            std::printf("  reboot keys written at %.1f and %.1f us, cfg_program_n changes (us:level)%s\n",
                        first_key_done_ / 1e6, second_key_done_ / 1e6, pin.c_str());
        }
        for (int p = 0; p < 2; p++)
            std::printf("  %s frames judged from %s, lanes 0 and 1 from their fast-training point against the clean "
                        "offset in ns:%s\n", panel_name(p),
                        judge_from_alignment_[p] ? "alignment" : top_->rx_status_probed ? "lanes_centred" : "alignment "
                        "(lanes_centred not probed)", judge_offsets_[p].c_str());
        const PanelSource* sources[2] = {source_[0].get(), source_[1].get()};
        training_.report(sources);
        for (int b = 0; b < 2; b++)
            std::printf("  SRAM %c: %ld writes, %ld reads, %d timing or control violations, %d contentions, %ld bus "
                        "events of planted faults\n", 'A' + b, sram_[b]->writes, sram_[b]->reads, sram_[b]->violations,
                        sram_[b]->contentions, sram_[b]->fault_effects);
        for (int p = 0; p < 2; p++) {
            if (board_[p]->pattern_frames || !pattern_log_[p].empty())
                std::printf("  %s pattern writes (us:field value)%s, %d pattern frames, %d of them over hold and %d over "
                            "live\n", panel_name(p), std::accumulate(pattern_log_[p].begin(), pattern_log_[p].end(),
                            std::string()).c_str(), board_[p]->pattern_frames, board_[p]->pattern_hold,
                            board_[p]->pattern_live);
            if (!signature_log_[p].empty())
                std::printf("  %s signature sets read (us:frame/source and mode%s)%s, %d equal to the record, %d to the "
                            "model\n", panel_name(p), ", d drawn", std::accumulate(signature_log_[p].begin(),
                            signature_log_[p].end(), std::string()).c_str(), record_matches_[p], model_matches_[p]);
        }
        for (auto& b : tests_) {
            std::string first;
            for (int bank = 0; bank < 2; bank++)
                if (b.banks >> bank & 1) {
                    const MarchPrediction& pr = b.prediction[bank];
                    first += fmt(" %c predicted %ld to %ld errors", 'A' + bank, pr.errors_min, pr.errors_max);
                    if (!pr.first.empty())
                        first += fmt(", first E%d %06x %05x %s%05x", pr.first[0].element, pr.first[0].addr,
                                     pr.first[0].expect, pr.first[0].read_known ? "" : "~", pr.first[0].read);
                }
            std::printf("  board test of line %d: banks %d, fault %s, start %.1f, end %.1f us, %d polls, %s, results%s;%s\n",
                        b.line, b.banks, b.fault.name().c_str(), b.start_done / 1e6, b.end / 1e6, b.polls,
                        b.outcome.empty() ? "no outcome" : b.outcome.c_str(), b.detail.empty() ? " none" : b.detail.c_str(),
                        first.c_str());
        }
        if (!bt_log_.empty() || bt_reads_)
            std::printf("  BT_COMMAND writes (us:word)%s, BT_STATUS reads %d (us:value)%s\n",
                        std::accumulate(bt_log_.begin(), bt_log_.end(), std::string()).c_str(), bt_reads_,
                        std::accumulate(bt_read_log_.begin(), bt_read_log_.end(), std::string()).c_str());
        for (auto& w : bt_windows_)
            std::printf("  board test entering or running from %.1f to at most %.1f us\n", w.first / 1e6, w.second / 1e6);
    }

    const Scenario& scenario_;
    Raster raster_[2];
    Rng rng_{1};
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    std::unique_ptr<PanelSource> source_[2];
    std::unique_ptr<PanelReceiver> receiver_[2];
    std::unique_ptr<Scoreboard> board_[2];
    std::unique_ptr<SramModel> sram_[2];
    SpiMaster spi_{4.0};
    RegisterMap map_;
    IconStore icons_;
    std::vector<Action> actions_;
    std::vector<LineAction> line_actions_;
    std::vector<Command> checks_;
    std::vector<Time> commits_[2];
    std::vector<std::pair<Time, bool>> hold_log_[2];
    std::vector<std::string> reset_log_;
    bool commit_q_[2] = {}, latch_q_[2] = {}, hold_q_[2] = {}, verdict_q_[2] = {};
    uint8_t state_q_[2] = {};
    bool aligned_q_[2] = {};
    bool judge_from_alignment_[2] = {};
    std::string judge_offsets_[2];
    std::vector<std::string> verdict_log_[2], state_log_[2];
    uint8_t reset_q_ = 0, force_ = 0;
    int access_after_reset_ = -1;
    bool overrun_q_[2] = {};
    int overruns_[2] = {};
    int telltale_writes_[2] = {};
    struct TelltaleWrite {
        Time done = 0;
        int slot = 0;
        SlotTable before{}, after{};
        std::vector<char> row_shown;
        Time first = -1, longest = -1, limit = 0;
        char mode = '?';
        bool complete = false;
    };
    bool latency_on_[2] = {};
    std::vector<std::pair<Time, SlotTable>> slot_log_[2];
    std::vector<TelltaleWrite> tt_writes_[2];
    size_t stops_seen_[2] = {};
    double osc_ppm_ = 0;
    uint8_t osc_ = 0, reset_n_ = 0;
    Time now_ = 0, end_time_ = 0;
    long evals_ = 0;
    bool stopped_early_ = false;
    bool reboot_planned_ = false;
    int usercode_planned_ = 0;
    int status_planned_ = 0;
    uint32_t usercode_ = 0;
    uint8_t program_n_q_ = 1;
    Time first_key_done_ = -1, second_key_done_ = -1;
    std::vector<std::pair<Time, uint8_t>> program_n_log_;
    std::vector<std::string> usercode_log_;
    std::vector<std::string> status_log_;
    TrainingChecks training_;
    int frame_seen_[2] = {-1, -1};
    uint32_t seed_ = 1;
    Time input_start_[2] = {-1, -1};  // -1 at the usual time, -2 never
    static constexpr Time LIMP_COMMIT_TIME = 20 * US;
    LimpModel limp_;
    std::vector<LimpLoad> loads_;
    std::vector<LimpPreload> preloads_;
    uint8_t preset_ = 0, preset_state_ = 0;
    int active_load_ = -1;
    std::vector<std::pair<Time, Time>> limp_resets_;
    std::vector<std::pair<std::function<bool()>, std::function<void()>>> waits_;
    uint8_t status_access_ = 0;
    int limp_status_planned_ = 0, limp_status_done_ = 0, limp_reads_ = 0, limp_unchecked_ = 0;
    std::vector<std::string> limp_log_, access_log_, counter_log_;
    int counter_reads_planned_ = 0, counter_reads_done_ = 0;
    std::chrono::steady_clock::time_point heartbeat_ = std::chrono::steady_clock::now();
    std::vector<Action> late_actions_;
    std::vector<std::pair<Time, Time>> control_resets_;
    BoardTestModel bt_;
    std::vector<BoardTest> tests_;
    int bt_owner_ = -1, bt_test_ = 0;
    Time bt_busy_since_ = -1, bt_last_busy_capture_ = -1;
    std::vector<std::pair<Time, Time>> bt_windows_;
    std::vector<std::string> bt_log_, bt_read_log_;
    int bt_reads_ = 0, bt_status_planned_ = 0, bt_status_done_ = 0;
    uint8_t bt_access_ = 0;
    std::vector<SignaturePlan> signature_plans_;
    std::vector<SignatureRead> signature_reads_;
    int signature_planned_ = 0, signatures_checked_ = 0;
    std::vector<std::string> signature_log_[2], pattern_log_[2];
    int record_matches_[2] = {}, model_matches_[2] = {};
    long latched_writes_ = 0;
};

}

int main(int argc, char** argv) {
    std::vector<std::string> files;
    for (int i = 1; i < argc; i++)
        if (argv[i][0] != '+')
            files.push_back(argv[i]);
    if (files.empty()) {
        std::fprintf(stderr, "usage: %s scenario-file...\n", argv[0]);
        return 2;
    }
    int passed = 0, failed = 0;
    std::vector<std::string> misses;
    for (auto& file : files)
        for (auto& sc : read_scenarios(file)) {
            std::printf("scenario %s (%s)\n", sc.name.c_str(), file.c_str());
            std::fflush(stdout);
            bool ok = false;
            std::string why;
            if (!sc.ok)
                why = sc.error;
            else {
                Bench bench(sc);
                ok = bench.run();
                why = bench.fail_.first;
                if (!ok && bench.fail_.count)
                    why = fmt("%d errors, first: %s", bench.fail_.count, bench.fail_.first.c_str());
            }
            if (ok) {
                passed++;
                std::printf("PASS %s\n", sc.name.c_str());
            } else {
                failed++;
                misses.push_back(sc.name);
                std::printf("FAIL %s: %s\n", sc.name.c_str(), why.c_str());
            }
            std::fflush(stdout);
        }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
