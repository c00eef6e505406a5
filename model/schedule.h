#pragma once

#include <string>
#include <vector>

namespace cdb {

// clocks and rates of one schedule run, in Hz
struct ScheduleClocks {
    std::string name;
    double codec;
    double sram;
    double cluster_out_pixel_rate;
    double hud_out_pixel_rate;
    double cluster_in_pixel_rate = 93.6e6;
    double hud_in_pixel_rate = 42.0e6;
};

struct ScheduleCase {
    ScheduleClocks clocks;
    int blanking_cluster = 10;     // output blanking lines, boundary at VA+7
    int blanking_hud = 10;
    double last_line_fraction = 1; // length of the last blanking line, in lines
    bool crc_retry = false;        // every fetch is read twice
    int decode_latency = 53;       // codec clocks added to 2 per pixel, as in dec_slice
};

struct PanelSchedule {
    double worst_slack = 1e18;        // codec clocks, decode end to output line start
    int worst_line = -1;
    double worst_fetch_margin = 1e18; // codec clocks, record arrival to decode start, lines 2 on
    double worst_fetch_wait = 0;      // sram cycles from request to first word
    double worst_start_margin = 1e18; // codec clocks, line 1 decoded to output line 0 start
    std::vector<double> line_slack;   // worst over phases, per picture line
};

struct ScheduleResult {
    PanelSchedule cluster, hud;
    double bank_load = 0;             // busy sram cycles over all cycles, one bank
    int phases = 0;
};

// one sram bank (cluster slices 0 and 1 and hud slice 0, as bank b) over
// output frames with the case's blanking, swept over the raster phases
ScheduleResult run_schedule(const ScheduleCase& c);

}
