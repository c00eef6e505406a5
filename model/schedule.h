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

// bank arbiter: the Codec chapter's first come, first served rules, or
// mem_bank's round robin of whole jobs with its burst costs and crossings
enum ScheduleArbiter { ARBITER_FIRST_COME, ARBITER_BANK };

// limp-home loader: none; words at the SPI rate with swept phases; or at every
// start of a busy bank period the longest burst that the word rate allows
enum LoaderTiming { LOADER_OFF, LOADER_SWEPT, LOADER_WORST };

// lowest priority as at release 1.1, or a fetch that becomes ready in the
// loader's take clock or burst is served first (the burst stops at the next word)
enum LoaderPriority { LOADER_LOWEST, LOADER_FETCH_FIRST };

struct ScheduleCase {
    ScheduleClocks clocks;
    int blanking_cluster = 10;     // output blanking lines, boundary at VA+7
    int blanking_hud = 10;
    double last_line_fraction = 1; // length of the last blanking line, in lines
    bool crc_retry = false;        // every fetch is read twice
    int decode_latency = 53;       // codec clocks added to 2 per pixel, as in dec_slice

    ScheduleArbiter arbiter = ARBITER_FIRST_COME;
    LoaderTiming loader = LOADER_OFF;
    LoaderPriority loader_priority = LOADER_LOWEST;
    double loader_word_period = 8e-6;   // one 16-bit word per bank, SCK at 4 MHz
    int loader_depth = 16;              // words of the loader fifo
    int loader_phases = 4;              // with LOADER_SWEPT, over one word period

    // bank arbiter only: fetch crossings, request from the output line start
    // to the pending flag, answer from fetch_done to the staged flag
    int request_codec = 3, request_sram = 7;
    int answer_sram = 4, answer_codec = 5;

    // bank arbiter only: a board test requested at this cluster output line of
    // frame 1 (-1 none), owning the bank for board_test_length seconds
    int board_test_line = -1;
    double board_test_length = 2e-3;
};

struct PanelSchedule {
    double worst_slack = 1e18;        // codec clocks, decode end to output line start
    int worst_line = -1;
    double worst_fetch_margin = 1e18; // codec clocks, record arrival to decode start, lines 2 on
    double worst_fetch_wait = 0;      // sram cycles from request to first word
    double worst_start_margin = 1e18; // codec clocks, line 1 decoded to output line 0 start
    std::vector<double> line_slack;   // worst over phases, per picture line
    int late_records = 0;             // records that arrive after their decode start
    int failed_at_once = 0;           // fetches answered without the bus under a board test
};

struct ScheduleResult {
    PanelSchedule cluster, hud;
    double bank_load = 0;             // busy sram cycles over all cycles, one bank
    int phases = 0;
    int loader_bursts = 0;
    int loader_most_words = 0;        // longest burst, words
    int loader_fifo_most = 0;         // fifo level at a grant
    double loader_longest_hold = 0;   // sram cycles that a ready job waited behind a burst
    double test_entry_wait = -1;      // cluster lines from the test request to the engine's bank
    int bus_jobs_under_test = 0;      // writes, fetches or loader bursts on the bus while the test owns it
};

// one sram bank (cluster slices 0 and 1 and hud slice 0, as bank b) over
// output frames with the case's blanking, swept over the raster phases
ScheduleResult run_schedule(const ScheduleCase& c);

}
