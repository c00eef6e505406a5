#pragma once

#include "common.h"
#include <fstream>
#include <sstream>
#include <map>

namespace tb {

// one command of a scenario file, words after the keyword
struct Command {
    std::string keyword;
    std::vector<std::string> args;
    int line = 0;
};

struct Scenario {
    std::string name, file;
    std::vector<Command> commands;
    bool ok = true;
    std::string error;
};

inline const std::map<std::string, int>& command_arity() {
    // least number of arguments of each keyword
    static const std::map<std::string, int> table = {
        {"scenario", 1},   {"run_frames", 1}, {"seed", 1},        {"raster", 1},      {"ppm", 2},
        {"osc_ppm", 1},    {"skew", 1},       {"jitter", 1},      {"counters", 3},    {"crc_bad", 2},
        {"record_bad", 2}, {"counter", 3},    {"short_line", 3},  {"drop_lines", 4},  {"clock_stop", 5},
        {"video_stop", 4}, {"icon", 3},       {"slot", 8},       {"slot_line", 9},        {"telltale_random", 4},
        {"reset", 3},      {"random_init", 1},      {"corrupt", 5},    {"require", 2},     {"commits", 3},     {"latency", 2},
        {"telltale_row", 5}, {"telltale_latency", 1},
        {"spi_write", 3},  {"reboot", 1},     {"usercode_read", 1}, {"status_read", 4},
        {"lane_skew", 4},  {"lane_drift", 6}, {"lane_swap", 5},   {"bit_reverse", 4}, {"beyond_budget", 1},
        {"pattern_errors", 2}, {"causes", 3},  {"centred", 1},     {"return_after", 2},
        {"recentred", 4},
        {"input", 2},      {"limp_load", 2},  {"limp_preload", 2},  {"limp_status", 3}, {"sram_phase", 1}, {"crc_counters", 6},
        {"pattern", 3},    {"signature", 2},  {"board_test", 2},  {"bt_faults", 2},    {"bt_command", 2},  {"bt_status", 1},
        {"commit_of", 3},
    };
    return table;
}

inline std::vector<Scenario> read_scenarios(const std::string& file) {
    std::vector<Scenario> list;
    std::ifstream in(file);
    if (!in) {
        Scenario s;
        s.file = file;
        s.name = file;
        s.ok = false;
        s.error = "cannot open " + file;
        list.push_back(s);
        return list;
    }
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        auto hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::istringstream words(text);
        Command c;
        c.line = number;
        if (!(words >> c.keyword))
            continue;
        std::string w;
        while (words >> w)
            c.args.push_back(w);
        auto it = command_arity().find(c.keyword);
        if (c.keyword == "scenario") {
            Scenario s;
            s.file = file;
            s.name = c.args.empty() ? "unnamed" : c.args[0];
            list.push_back(s);
            continue;
        }
        if (list.empty()) {
            Scenario s;
            s.file = file;
            s.name = file;
            list.push_back(s);
            list.back().ok = false;
            list.back().error = fmt("%s:%d: command before the first scenario line", file.c_str(), number);
            continue;
        }
        if (it == command_arity().end() || int(c.args.size()) < it->second) {
            list.back().ok = false;
            list.back().error = fmt("%s:%d: cannot parse '%s'", file.c_str(), number, c.keyword.c_str());
            continue;
        }
        list.back().commands.push_back(c);
    }
    if (list.empty()) {
        Scenario s;
        s.file = file;
        s.name = file;
        s.ok = false;
        s.error = "no scenario in " + file;
        list.push_back(s);
    }
    return list;
}

inline long to_long(const std::string& s) { return std::stol(s, nullptr, 0); }
inline double to_double(const std::string& s) { return std::stod(s); }

}
