#include "schedule.h"

#include <algorithm>
#include <cmath>
#include <deque>
#include <queue>

namespace cdb {

namespace {

struct Panel {
    int active_width, total_width, lines;
    int slices;         // slices of this panel in the bank
    int slice_width;
    int record_words;
    int blanking;
    double out_line, in_line; // seconds
    double out_frame0;        // start of output frame 0
    double in_phase;
};

struct Request {
    double time;
    int words;
    bool read;
    int panel, slice, line, attempt;
};

struct Later {
    bool operator()(const Request& a, const Request& b) const
    {
        if (a.time != b.time)
            return a.time > b.time;
        return a.read < b.read;
    }
};

double frame_length(const Panel& p, double last_fraction)
{
    return (p.lines + p.blanking - 1 + last_fraction) * p.out_line;
}

double line_start(const Panel& p, double last_fraction, int frame, int line)
{
    return p.out_frame0 + frame * frame_length(p, last_fraction) + line * p.out_line;
}

double boundary(const Panel& p, double last_fraction, int frame)
{
    return line_start(p, last_fraction, frame, p.lines + 7);
}

// limp-home words of one bank and the bursts that mem_bank grants them
struct Loader {
    LoaderTiming timing = LOADER_OFF;
    LoaderPriority priority = LOADER_LOWEST;
    double clock = 0, period = 0, phase = 0;
    int depth = 16;
    double stop = 1e18;          // no word arrives from here on
    long next_word = 0;
    std::deque<double> fifo;     // arrival times of words not yet written
    double busy_from = 0;        // end of the previous gap
    ScheduleResult* result = nullptr;

    double arrival(long k) const { return phase + k * period; }

    // no word before the start of the run
    void begin(double t)
    {
        next_word = long(std::ceil((t - phase) / period));
        busy_from = t;
    }

    void admit(double t)
    {
        while (arrival(next_word) <= t && arrival(next_word) < stop)
            fifo.push_back(arrival(next_word++));
    }

    double on_clock(double t) const { return std::ceil(t / clock - 1e-9) * clock; }

    // the bank is idle at start and no job is ready before ready; the first
    // fetch is ready at fetch_ready. gives the time from which the jobs can be
    // picked again, before ready when a burst ends in the gap
    double gap(double start, double ready, double fetch_ready)
    {
        if (timing == LOADER_OFF || start >= ready)
            return ready;
        double end;
        int words;
        double pick;
        if (timing == LOADER_WORST) {
            // every word that arrived while the bank was busy waits, and the
            // last one may instead land in the clock before the job is ready
            if (ready - clock >= stop)
                return ready;
            words = int(std::min<double>(depth, 1 + std::floor((start - busy_from) / period + 1e-9)));
            pick = start;
            end = std::max(start + (words + 3) * clock, ready + 3 * clock);
        } else {
            admit(start);
            pick = start;
            if (fifo.empty()) {
                double next = arrival(next_word);
                if (next >= stop || on_clock(next) >= ready)
                    return ready;
                pick = on_clock(next);
                admit(pick);
            }
            admit(pick + 2 * clock);
            result->loader_fifo_most = std::max(result->loader_fifo_most, int(fifo.size()));
            words = int(fifo.size());
            end = pick + (words + 3) * clock;
        }

        // a fetch ready in the take clock or the burst stops it at the next word
        double free_at = end;
        if (priority == LOADER_FETCH_FIRST && fetch_ready < end)
            free_at = std::max(pick, std::min(end, fetch_ready + clock));
        int written = std::min(words, std::max(0, int(std::lround((free_at - pick) / clock)) - 3));
        if (free_at == end)
            written = words;
        if (timing == LOADER_SWEPT)
            fifo.erase(fifo.begin(), fifo.begin() + std::min<size_t>(fifo.size(), size_t(written)));
        result->loader_bursts++;
        result->loader_most_words = std::max(result->loader_most_words, written);
        busy_from = std::max(free_at, ready);
        if (free_at > ready)
            result->loader_longest_hold = std::max(result->loader_longest_hold, (free_at - ready) / clock);
        return free_at;
    }
};

void simulate(const ScheduleCase& c, Panel panels[2], Loader& loader, ScheduleResult& result, double& busy,
              double& span)
{
    const double sram = c.clocks.sram;
    const double codec = c.clocks.codec;
    const double f = c.last_line_fraction;
    std::priority_queue<Request, std::vector<Request>, Later> queue;

    // fetches: frame 0 from line 2, frame 1 from the boundary of frame 0
    double first = 1e18, last = -1e18;
    for (int p = 0; p < 2; p++) {
        const Panel& panel = panels[p];
        for (int frame = 0; frame < 2; frame++)
            for (int j = frame == 0 ? 2 : 0; j < panel.lines; j++) {
                double t = j < 2 ? boundary(panel, f, frame - 1) : line_start(panel, f, frame, j - 2);
                for (int s = 0; s < panel.slices; s++)
                    queue.push(Request{t, panel.record_words, true, p, s, frame * 4096 + j, 0});
                first = std::min(first, t);
                last = std::max(last, line_start(panel, f, frame, j));
            }
    }

    // encoder writes, input taken as never blanking to bound the load
    for (int p = 0; p < 2; p++) {
        const Panel& panel = panels[p];
        double encode = 2.0 * panel.slice_width / codec;
        double active_time = panel.in_line * panel.active_width / panel.total_width;
        int k0 = int((first - panel.in_phase) / panel.in_line) - 2;
        int k1 = int((last - panel.in_phase) / panel.in_line) + 2;
        for (int k = k0; k <= k1; k++) {
            double t = panel.in_phase + k * panel.in_line + active_time + encode;
            for (int s = 0; s < panel.slices; s++)
                queue.push(Request{t, panel.record_words, false, p, s, -1, 0});
        }
    }

    loader.begin(first);

    // first come, first served, one deselect cycle per change of direction
    std::vector<double> arrival[2][2];
    std::vector<double> wait_of[2];
    for (int p = 0; p < 2; p++)
        for (int s = 0; s < 2; s++)
            arrival[p][s].assign(2 * 4096, -1);
    double free_at = -1e18;
    int direction = -1;
    double start_time = 1e18, end_time = -1e18;
    while (!queue.empty()) {
        Request r = queue.top();
        queue.pop();
        double start = std::max(r.time, free_at);
        while (free_at < r.time && start == r.time) {
            double free = loader.gap(free_at, r.time, r.read ? r.time : 1e18);
            if (free < r.time) {
                free_at = free;
                continue;
            }
            start = free;
            break;
        }
        if (direction >= 0 && direction != int(r.read))
            start += 1.0 / sram;
        direction = int(r.read);
        double end = start + r.words / sram;
        free_at = end;
        busy += r.words;
        start_time = std::min(start_time, r.time);
        end_time = std::max(end_time, end);
        if (!r.read)
            continue;
        PanelSchedule& ps = r.panel == 0 ? result.cluster : result.hud;
        ps.worst_fetch_wait = std::max(ps.worst_fetch_wait, (start - r.time) * sram);
        if (c.crc_retry && r.attempt == 0) {
            r.time = end;
            r.attempt = 1;
            queue.push(r);
            continue;
        }
        arrival[r.panel][r.slice][r.line] = end;
    }
    span += (end_time - start_time) * sram;

    // decodes of frame 1, one decoder per slice, 2 codec clocks a pixel
    for (int p = 0; p < 2; p++) {
        const Panel& panel = panels[p];
        PanelSchedule& ps = p == 0 ? result.cluster : result.hud;
        if (ps.line_slack.empty())
            ps.line_slack.assign(panel.lines, 1e18);
        double decode = (2.0 * panel.slice_width + c.decode_latency) / codec;
        for (int s = 0; s < panel.slices; s++) {
            double previous_end = -1e18;
            for (int j = 0; j < panel.lines; j++) {
                double allowed = j < 2 ? boundary(panel, f, 0) : line_start(panel, f, 1, j - 1);
                double ready = arrival[p][s][4096 + j];
                double start = std::max(std::max(allowed, ready), previous_end);
                double end = start + decode;
                previous_end = end;
                if (j == 1)
                    ps.worst_start_margin = std::min(ps.worst_start_margin, (line_start(panel, f, 1, 0) - end) * codec);
                double slack = (line_start(panel, f, 1, j) - end) * codec;
                ps.line_slack[j] = std::min(ps.line_slack[j], slack);
                if (slack < ps.worst_slack) {
                    ps.worst_slack = slack;
                    ps.worst_line = j;
                }
                if (j >= 2)
                    ps.worst_fetch_margin = std::min(ps.worst_fetch_margin, (allowed - ready) * codec);
            }
        }
    }
}

// mem_bank: round robin over the three write fifos and the two fetch
// requests, whole jobs with their pick, take, drain and check clocks, a
// failing record read again at once, one fetch in flight per panel
void simulate_bank(const ScheduleCase& c, Panel panels[2], Loader& loader, ScheduleResult& result, double& busy,
                   double& span)
{
    const double clock = 1.0 / c.clocks.sram;
    const double codec = c.clocks.codec;
    const double f = c.last_line_fraction;
    const int reads = c.crc_retry ? 2 : 1;
    const double write_cost[3] = {256 * clock, 256 * clock, 336 * clock};
    const double fetch_cost[2] = {(3 + 2 * reads * (241 + 7)) * clock, (3 + reads * (321 + 7)) * clock};
    const double request_latency = c.request_codec / codec + c.request_sram * clock;
    const double answer_latency = c.answer_sram * clock + c.answer_codec / codec;
    const int frames = c.board_test_line >= 0 ? 3 : 2;

    // board test: request, entry at both boundaries and the retire, ownership
    double test_request = 1e18, test_boundary = 1e18, test_entry = 1e18, test_end = 1e18;
    if (c.board_test_line >= 0) {
        test_request = line_start(panels[0], f, 1, c.board_test_line);
        test_boundary = -1e18;
        for (int p = 0; p < 2; p++) {
            int frame = -1;
            while (boundary(panels[p], f, frame) <= test_request)
                frame++;
            test_boundary = std::max(test_boundary, boundary(panels[p], f, frame));
        }
        loader.stop = test_request;
    }

    // fetch lines of each panel in order: frame 0 from line 2, then whole frames
    struct Fetch {
        int frame, line;
        double base;
    };
    std::vector<Fetch> fetches[2];
    double first = 1e18, last = -1e18;
    for (int p = 0; p < 2; p++)
        for (int frame = 0; frame < frames; frame++)
            for (int j = frame == 0 ? 2 : 0; j < panels[p].lines; j++) {
                double base = j < 2 ? boundary(panels[p], f, frame - 1) : line_start(panels[p], f, frame, j - 2);
                fetches[p].push_back(Fetch{frame, j, base});
                first = std::min(first, base);
                last = std::max(last, line_start(panels[p], f, frame, j));
            }

    // encoder records, input taken as never blanking; none from the test request on
    std::deque<double> writes[3];
    for (int p = 0; p < 2; p++) {
        const Panel& panel = panels[p];
        double encode = 2.0 * panel.slice_width / codec;
        double active_time = panel.in_line * panel.active_width / panel.total_width;
        int k0 = int((first - panel.in_phase) / panel.in_line) - 2;
        int k1 = int((last - panel.in_phase) / panel.in_line) + 2;
        for (int k = k0; k <= k1; k++) {
            double t = panel.in_phase + k * panel.in_line + active_time + encode;
            if (t >= test_request)
                break;
            for (int s = 0; s < panel.slices; s++)
                writes[p == 0 ? s : 2].push_back(loader.on_clock(t));
        }
    }

    size_t next_fetch[2] = {0, 0};
    double fetch_ready[2] = {1e18, 1e18};
    double answer_seen[2] = {-1e18, -1e18};
    std::vector<double> arrival[2];
    std::vector<bool> failed[2];
    for (int p = 0; p < 2; p++) {
        arrival[p].assign(fetches[p].size(), -1);
        failed[p].assign(fetches[p].size(), false);
        fetch_ready[p] = loader.on_clock(fetches[p][0].base + request_latency);
    }

    double now = loader.on_clock(first - 64 * clock);
    loader.begin(now);
    double start_time = now, end_time = now;
    int pointer = 0;
    for (;;) {
        // entry once both boundaries have passed and the bank is idle
        if (test_entry == 1e18 && now >= test_boundary) {
            test_entry = now;
            test_end = now + c.board_test_length;
            result.test_entry_wait = std::max(result.test_entry_wait, (test_entry - test_request) / panels[0].out_line);
        }

        // fetches under a test, or of a panel whose latch took no buffer, use no bus
        for (int p = 0; p < 2; p++) {
            size_t n = next_fetch[p];
            if (n >= fetches[p].size() || fetch_ready[p] > now)
                continue;
            bool unlatched = fetches[p][n].frame >= 1 && boundary(panels[p], f, fetches[p][n].frame - 1) >= test_request;
            if (!unlatched && !(now >= test_entry && now < test_end))
                continue;
            arrival[p][n] = now + answer_latency;
            failed[p][n] = true;
            result.cluster.failed_at_once += p == 0;
            result.hud.failed_at_once += p == 1;
            answer_seen[p] = arrival[p][n];
            next_fetch[p]++;
            if (next_fetch[p] < fetches[p].size())
                fetch_ready[p] = loader.on_clock(std::max(fetches[p][next_fetch[p]].base, answer_seen[p]) +
                                                 request_latency);
        }

        bool ready[5];
        double soonest = 1e18, soonest_fetch = 1e18;
        for (int k = 0; k < 3; k++) {
            ready[k] = !writes[k].empty() && writes[k].front() <= now;
            if (!writes[k].empty())
                soonest = std::min(soonest, writes[k].front());
        }
        for (int p = 0; p < 2; p++) {
            bool pending = next_fetch[p] < fetches[p].size();
            ready[3 + p] = pending && fetch_ready[p] <= now;
            if (pending) {
                soonest = std::min(soonest, fetch_ready[p]);
                soonest_fetch = std::min(soonest_fetch, fetch_ready[p]);
            }
        }
        int pick = -1;
        for (int k = 0; k < 5 && pick < 0; k++)
            if (ready[(pointer + k) % 5])
                pick = (pointer + k) % 5;

        if (pick < 0) {
            if (soonest == 1e18)
                break;
            double next = std::max(soonest, now);
            if (test_entry == 1e18 && test_boundary < next)
                next = std::max(now, loader.on_clock(test_boundary));
            else if (!(now >= test_entry && now < test_end))
                next = loader.gap(now, next, soonest_fetch);
            now = loader.on_clock(std::max(next, now + clock * 0.5));
            continue;
        }

        pointer = pick == 4 ? 0 : pick + 1;
        double cost = pick < 3 ? write_cost[pick] : fetch_cost[pick - 3];
        if (now >= test_entry && now < test_end)
            result.bus_jobs_under_test++;
        if (now < test_entry && now + cost > test_entry)
            result.bus_jobs_under_test++;
        busy += cost / clock;
        end_time = now + cost;
        if (pick < 3) {
            writes[pick].pop_front();
        } else {
            int p = pick - 3;
            PanelSchedule& ps = p == 0 ? result.cluster : result.hud;
            ps.worst_fetch_wait = std::max(ps.worst_fetch_wait, (now - fetch_ready[p]) / clock);
            size_t n = next_fetch[p]++;
            arrival[p][n] = now + cost + answer_latency;
            answer_seen[p] = arrival[p][n];
            if (next_fetch[p] < fetches[p].size())
                fetch_ready[p] = loader.on_clock(std::max(fetches[p][next_fetch[p]].base, answer_seen[p]) +
                                                 request_latency);
        }
        now += cost;
    }
    span += (end_time - start_time) / clock;

    // decodes of frame 1: line 0 from its answer, line j from output line j - 1
    for (int p = 0; p < 2; p++) {
        const Panel& panel = panels[p];
        PanelSchedule& ps = p == 0 ? result.cluster : result.hud;
        if (ps.line_slack.empty())
            ps.line_slack.assign(panel.lines, 1e18);
        double decode = (2.0 * panel.slice_width + c.decode_latency) / codec;
        double previous_end = -1e18;
        double line0 = line_start(panel, f, 1, 0);
        for (size_t n = 0; n < fetches[p].size(); n++) {
            const Fetch& fetch = fetches[p][n];
            if (fetch.frame != 1)
                continue;
            int j = fetch.line;
            double ready = arrival[p][n];
            if (fetch.line == 0 && !failed[p][n]) {
                ps.worst_start_margin = std::min(ps.worst_start_margin, (line0 - ready - decode) * codec);
            }
            if (fetch.line == 1 && !failed[p][n])
                ps.worst_start_margin = std::min(ps.worst_start_margin, (line0 - ready) * codec);
            double allowed = j == 0 ? ready : line_start(panel, f, 1, j - 1);
            double start = std::max(allowed, previous_end);
            double end = start + decode;
            previous_end = end;
            double slack = (line_start(panel, f, 1, j) - end) * codec;
            ps.line_slack[j] = std::min(ps.line_slack[j], slack);
            if (slack < ps.worst_slack) {
                ps.worst_slack = slack;
                ps.worst_line = j;
            }
            if (failed[p][n])
                continue;
            if (j >= 1 && ready > allowed)
                ps.late_records++;
            if (j >= 2)
                ps.worst_fetch_margin = std::min(ps.worst_fetch_margin, (allowed - ready) * codec);
        }
    }
}

}

ScheduleResult run_schedule(const ScheduleCase& c)
{
    ScheduleResult result;
    Panel cluster{1920, 2080, 720, 2, 480, 241, c.blanking_cluster, 2080 / c.clocks.cluster_out_pixel_rate,
                  2080 / c.clocks.cluster_in_pixel_rate, 0, 0};
    Panel hud{1280, 1400, 480, 1, 640, 321, c.blanking_hud, 1400 / c.clocks.hud_out_pixel_rate,
              1400 / c.clocks.hud_in_pixel_rate, 0, 0};

    double busy = 0, span = 0;
    const int input_steps = 8, offset_steps = 24;
    const int loader_steps = c.loader == LOADER_SWEPT ? std::max(1, c.loader_phases) : 1;
    double cluster_frame = frame_length(cluster, c.last_line_fraction);
    for (int a = 0; a < input_steps; a++)
        for (int b = 0; b < input_steps; b++)
            for (int o = 0; o < offset_steps; o++)
                for (int w = 0; w < loader_steps; w++) {
                    Panel panels[2] = {cluster, hud};
                    panels[0].in_phase = panels[0].in_line * a / input_steps;
                    panels[1].in_phase = panels[1].in_line * b / input_steps;
                    panels[1].out_frame0 = cluster_frame * (double(o) / offset_steps - 0.5);
                    Loader loader;
                    loader.timing = c.loader;
                    loader.priority = c.loader_priority;
                    loader.clock = 1.0 / c.clocks.sram;
                    loader.period = c.loader_word_period;
                    loader.depth = c.loader_depth;
                    loader.phase = -cluster_frame + c.loader_word_period * (w + 0.37 * a + 0.11 * o) / loader_steps;
                    loader.result = &result;
                    if (c.arbiter == ARBITER_BANK)
                        simulate_bank(c, panels, loader, result, busy, span);
                    else
                        simulate(c, panels, loader, result, busy, span);
                    result.phases++;
                }
    result.bank_load = busy / span;
    return result;
}

}
