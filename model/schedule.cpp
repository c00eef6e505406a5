#include "schedule.h"

#include <algorithm>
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

void simulate(const ScheduleCase& c, Panel panels[2], ScheduleResult& result, double& busy, double& span)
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
    double cluster_frame = frame_length(cluster, c.last_line_fraction);
    for (int a = 0; a < input_steps; a++)
        for (int b = 0; b < input_steps; b++)
            for (int o = 0; o < offset_steps; o++) {
                Panel panels[2] = {cluster, hud};
                panels[0].in_phase = panels[0].in_line * a / input_steps;
                panels[1].in_phase = panels[1].in_line * b / input_steps;
                panels[1].out_frame0 = cluster_frame * (double(o) / offset_steps - 0.5);
                simulate(c, panels, result, busy, span);
                result.phases++;
            }
    result.bank_load = busy / span;
    return result;
}

}
