#include "bridge.h"
#include "codec_params.h"
#include "schedule.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

using namespace cdb;

namespace {

struct FrameResult {
    std::string name, set;
    double psnr;
    double edge_psnr;
    int max_bits;
    int budget;
    int over_budget;
    int reserve;
    int qp_min, qp_max;
};

struct SetSummary {
    std::string set;
    int frames = 0;
    double mean = 0, minimum = 1e9;
    double edge_minimum = 1e9;
    std::string worst;
    int max_bits = 0, budget = 0, over_budget = 0, reserve = 0;
    long lines = 0;
};

struct ScheduleRow {
    std::string label;
    ScheduleResult result;
};

// reserve groups gather at the right end of busy slice lines, where they form
// a vertical streak that the frame psnr hardly shows
double edge_psnr(const Raster& raster, const Image& a, const Image& b)
{
    const int columns = 16;
    double sum = 0;
    long count = 0;
    for (int y = 0; y < raster.height; y++)
        for (int s = 0; s < raster.slices; s++)
            for (int x = (s + 1) * raster.slice_width() - columns; x < (s + 1) * raster.slice_width(); x++) {
                const Rgb& p = a.row(y)[x];
                const Rgb& q = b.row(y)[x];
                sum += (p.r - q.r) * (p.r - q.r) + (p.g - q.g) * (p.g - q.g) + (p.b - q.b) * (p.b - q.b);
                count += 3;
            }
    return sum == 0 ? 99.0 : 10.0 * std::log10(255.0 * 255.0 * count / sum);
}

// decode schedule cases
std::vector<ScheduleRow> schedule_rows()
{
    std::vector<ScheduleRow> rows;
    ScheduleClocks spec{"specification, 93.6 MHz codec, 131 MHz SRAM", 93.6e6, 131e6, 93.6e6, 42.0e6};
    ScheduleClocks generated{"generated, 93.37 MHz codec, 130.71 MHz SRAM", 25e6 / 7 * 183 / 7, 25e6 / 7 * 183 / 5,
                             25e6 / 7 * 183 / 7, 25e6 * 41 / 7 / 3.5};
    std::vector<ScheduleClocks> schedule_clocks = {spec, generated};
    for (const ScheduleClocks& clocks : schedule_clocks) {
        ScheduleCase c;
        c.clocks = clocks;
        rows.push_back({clocks.name + ", 10 blanking lines", run_schedule(c)});
        c.last_line_fraction = 0.05;
        rows.push_back({clocks.name + ", last blanking line cut to 0.05", run_schedule(c)});
        c.last_line_fraction = 1;
        c.crc_retry = true;
        rows.push_back({clocks.name + ", every record read twice", run_schedule(c)});
    }

    // limp-home loader at the full spi rate, each burst placed before the job
    // that it delays most, then mem_bank's own arbitration
    {
        ScheduleCase c;
        c.clocks = generated;
        c.crc_retry = true;
        c.loader = LOADER_WORST;
        rows.push_back({generated.name + ", every record read twice, loader", run_schedule(c)});
        c.loader_priority = LOADER_FETCH_FIRST;
        rows.push_back({generated.name + ", every record read twice, loader after fetches", run_schedule(c)});

        ScheduleCase bank;
        bank.clocks = generated;
        bank.arbiter = ARBITER_BANK;
        rows.push_back({generated.name + ", bank round robin", run_schedule(bank)});
        bank.crc_retry = true;
        rows.push_back({generated.name + ", bank round robin, every record read twice", run_schedule(bank)});
        bank.loader = LOADER_WORST;
        rows.push_back({generated.name + ", bank round robin, every record read twice, loader", run_schedule(bank)});
        bank.loader_priority = LOADER_FETCH_FIRST;
        rows.push_back({generated.name + ", bank round robin, every record read twice, loader after fetches",
                        run_schedule(bank)});
        bank.loader = LOADER_OFF;
        bank.board_test_line = 200;
        rows.push_back({generated.name + ", bank round robin, every record read twice, board test from cluster "
                                         "line 200",
                        run_schedule(bank)});
    }

    return rows;
}

std::string schedule_text(const std::vector<ScheduleRow>& rows)
{
    std::ostringstream report;
    char buffer[512];
    report << "schedule, worst over " << rows[0].result.phases
           << " raster phases (slack in codec clocks, decode end to output line start)\n";
    for (const ScheduleRow& row : rows) {
        const ScheduleResult& r = row.result;
        std::snprintf(buffer, sizeof buffer,
                      "%s\n  cluster slack %.0f (line %d), fetch margin %.1f, lines 0 and 1 ready %.0f before "
                      "line 0, fetch wait %.0f sram cycles\n"
                      "  hud     slack %.0f (line %d), fetch margin %.1f, lines 0 and 1 ready %.0f before line 0, "
                      "fetch wait %.0f sram cycles\n"
                      "  bank load %.1f%%, late records %d, loader bursts %d of at most %d words, held a job "
                      "%.0f sram cycles\n",
                      row.label.c_str(), r.cluster.worst_slack, r.cluster.worst_line, r.cluster.worst_fetch_margin,
                      r.cluster.worst_start_margin, r.cluster.worst_fetch_wait, r.hud.worst_slack, r.hud.worst_line,
                      r.hud.worst_fetch_margin, r.hud.worst_start_margin, r.hud.worst_fetch_wait,
                      100 * r.bank_load, r.cluster.late_records + r.hud.late_records, r.loader_bursts,
                      r.loader_most_words, r.loader_longest_hold);
        report << buffer;
        if (r.test_entry_wait >= 0) {
            std::snprintf(buffer, sizeof buffer,
                          "  board test entry %.1f cluster lines after the request, %d bus jobs while it owns "
                          "the bank, %d fetches answered at once over all phases\n",
                          r.test_entry_wait, r.bus_jobs_under_test, r.cluster.failed_at_once + r.hud.failed_at_once);
            report << buffer;
        }
    }
    return report.str();
}

const double MEAN_TARGET = 40.0;
const double MIN_TARGET = 34.0;

}

int main(int argc, char** argv)
{
    // --schedule-only runs the decode schedule alone
    if (argc == 3 && std::string(argv[1]) == "--schedule-only") {
        std::vector<ScheduleRow> rows = schedule_rows();
        std::string text = schedule_text(rows);
        std::ofstream out(argv[2]);
        out << text;
        std::printf("%s", text.c_str());
        bool ok = !!out;
        for (const ScheduleRow& row : rows)
            ok = ok && row.result.cluster.worst_slack >= 0 && row.result.hud.worst_slack >= 0 &&
                 row.result.cluster.late_records + row.result.hud.late_records == 0 &&
                 row.result.bus_jobs_under_test == 0;
        return ok ? 0 : 3;
    }

    // --tune-only reads the tuning set alone and skips the schedule
    bool tune_only = argc == 7 && std::string(argv[6]) == "--tune-only";
    if (argc != 6 && !tune_only) {
        std::fprintf(stderr, "usage: quality FRAMES.txt FRAMEDIR REPORT.txt RECORD.md LINES.csv [--tune-only]\n");
        return 2;
    }
    const std::string list_path = argv[1], frame_dir = argv[2];

    std::ifstream list(list_path);
    if (!list) {
        std::fprintf(stderr, "quality: cannot read %s\n", list_path.c_str());
        return 1;
    }
    FILE* lines_csv = std::fopen(argv[5], "w");
    if (!lines_csv) {
        std::fprintf(stderr, "quality: cannot write %s\n", argv[5]);
        return 1;
    }
    std::fprintf(lines_csv, "frame,line,slice,bits,budget,reserve,qp_min,qp_max\n");

    // codec on every frame
    std::vector<FrameResult> frames;
    std::string text_line;
    bool broken = false;
    while (std::getline(list, text_line)) {
        if (text_line.empty() || text_line[0] == '#')
            continue;
        std::istringstream fields(text_line);
        std::string name, kind, set, crc_text;
        unsigned long long seed;
        if (!(fields >> name >> kind >> seed >> set >> crc_text)) {
            std::fprintf(stderr, "quality: bad line in %s: %s\n", list_path.c_str(), text_line.c_str());
            return 1;
        }
        if (tune_only && set != "tune")
            continue;
        Raster raster = kind == "cluster" ? cluster_raster(false) : hud_raster(false);
        Image picture;
        std::string error;
        if (!read_ppm(frame_dir + "/" + name + ".ppm", picture, &error)) {
            std::fprintf(stderr, "quality: %s\n", error.c_str());
            return 1;
        }
        if (picture.width != raster.width || picture.height != raster.height) {
            std::fprintf(stderr, "quality: %s is %dx%d, not the %s raster\n", name.c_str(), picture.width,
                         picture.height, kind.c_str());
            return 1;
        }

        // the list holds the crc of every frozen frame
        uint32_t crc = picture_crc32(picture);
        if (std::strtoul(crc_text.c_str(), nullptr, 16) != crc) {
            std::fprintf(stderr, "quality: %s has crc-32 0x%08X, the list says %s\n", name.c_str(), crc,
                         crc_text.c_str());
            return 1;
        }

        StoredFrame stored = encode_frame(raster, picture);
        bool legal = true;
        Image decoded = decode_frame(stored, nullptr, &legal);
        if (!legal) {
            std::fprintf(stderr, "quality: %s decodes to an illegal line\n", name.c_str());
            broken = true;
        }

        FrameResult r{name, set, psnr(picture, decoded), edge_psnr(raster, picture, decoded), 0,
                      8 * raster.slice_width(), 0, 0, QP_MAX, 0};
        for (int l = 0; l < raster.height; l++)
            for (int s = 0; s < raster.slices; s++) {
                const LineStats& st = stored.stats[size_t(l) * raster.slices + s];
                r.max_bits = std::max(r.max_bits, st.bits_used);
                r.over_budget += st.bits_used > r.budget;
                r.reserve += st.groups_reserve;
                r.qp_min = std::min(r.qp_min, st.qp_min);
                r.qp_max = std::max(r.qp_max, st.qp_max);
                std::fprintf(lines_csv, "%s,%d,%d,%d,%d,%d,%d,%d\n", name.c_str(), l, s, st.bits_used, r.budget,
                             st.groups_reserve, st.qp_min, st.qp_max);
            }
        frames.push_back(r);
        std::printf("%-8s %-8s %6.2f dB  edge %6.2f dB  max %4d of %4d bits  reserve %5d\n", name.c_str(),
                    set.c_str(), r.psnr, r.edge_psnr, r.max_bits, r.budget, r.reserve);
    }
    std::fclose(lines_csv);
    if (frames.empty()) {
        std::fprintf(stderr, "quality: no frames in %s\n", list_path.c_str());
        return 1;
    }

    // summaries per set
    std::vector<SetSummary> sets;
    std::vector<const char*> set_names = {"tune", "heldout", "hud"};
    if (tune_only)
        set_names.resize(1);
    for (const char* name : set_names) {
        SetSummary s;
        s.set = name;
        for (const FrameResult& f : frames) {
            if (f.set != name)
                continue;
            s.frames++;
            s.mean += f.psnr;
            if (f.psnr < s.minimum) {
                s.minimum = f.psnr;
                s.worst = f.name;
            }
            s.edge_minimum = std::min(s.edge_minimum, f.edge_psnr);
            s.max_bits = std::max(s.max_bits, f.max_bits);
            s.budget = f.budget;
            s.over_budget += f.over_budget;
            s.reserve += f.reserve;
            s.lines += f.set == "hud" ? 480L * 2 : 720L * 4;
        }
        if (s.frames == 0) {
            std::fprintf(stderr, "quality: set %s has no frames\n", name);
            return 1;
        }
        s.mean /= s.frames;
        sets.push_back(s);
    }

    // decode schedule
    std::vector<ScheduleRow> rows;
    if (!tune_only)
        rows = schedule_rows();

    // worst slack of every line, per schedule case
    std::string slack_path = argv[3];
    if (slack_path.size() > 4 && slack_path.compare(slack_path.size() - 4, 4, ".txt") == 0)
        slack_path.resize(slack_path.size() - 4);
    slack_path += "_slack.csv";
    FILE* slack_csv = std::fopen(slack_path.c_str(), "w");
    if (!slack_csv) {
        std::fprintf(stderr, "quality: cannot write %s\n", slack_path.c_str());
        return 1;
    }
    std::fprintf(slack_csv, "case,panel,line,slack\n");
    for (size_t k = 0; k < rows.size(); k++)
        for (int p = 0; p < 2; p++) {
            const PanelSchedule& ps = p == 0 ? rows[k].result.cluster : rows[k].result.hud;
            for (size_t j = 0; j < ps.line_slack.size(); j++)
                std::fprintf(slack_csv, "%zu,%s,%zu,%.0f\n", k, p == 0 ? "cluster" : "hud", j, ps.line_slack[j]);
        }
    std::fclose(slack_csv);

    // targets
    const SetSummary& tune = sets[0];
    int over = 0;
    for (const SetSummary& s : sets)
        over += s.over_budget;
    double worst_slack = 1e18;
    for (const ScheduleRow& row : rows)
        worst_slack = std::min({worst_slack, row.result.cluster.worst_slack, row.result.hud.worst_slack,
                                row.result.cluster.worst_start_margin, row.result.hud.worst_start_margin});
    bool mean_ok = tune.mean >= MEAN_TARGET;
    bool min_ok = tune.minimum >= MIN_TARGET;
    bool budget_ok = over == 0;
    int late = 0, under_test = 0;
    for (const ScheduleRow& row : rows) {
        late += row.result.cluster.late_records + row.result.hud.late_records;
        under_test += row.result.bus_jobs_under_test;
    }
    bool deadline_ok = worst_slack >= 0 && late == 0 && under_test == 0;

    // report
    std::ostringstream report;
    report << "codec constants: QINIT " << QINIT << ", D_HI " << D_HI << ", D_HI2 " << D_HI2 << ", D_LO " << D_LO
           << "\n\n";
    char buffer[512];
    report << "frame     set       PSNR dB  edge dB  max bits  budget  reserve  qp\n";
    for (const FrameResult& f : frames) {
        std::snprintf(buffer, sizeof buffer, "%-9s %-9s %7.2f  %7.2f  %8d  %6d  %7d  %d-%d\n", f.name.c_str(),
                      f.set.c_str(), f.psnr, f.edge_psnr, f.max_bits, f.budget, f.reserve, f.qp_min, f.qp_max);
        report << buffer;
    }
    report << "\nset       frames  mean dB  min dB  worst     edge min dB  max bits  budget  lines over  reserve groups\n";
    for (const SetSummary& s : sets) {
        std::snprintf(buffer, sizeof buffer, "%-9s %6d  %7.2f  %6.2f  %-8s  %11.2f  %8d  %6d  %10d  %14d\n",
                      s.set.c_str(), s.frames, s.mean, s.minimum, s.worst.c_str(), s.edge_minimum, s.max_bits,
                      s.budget, s.over_budget, s.reserve);
        report << buffer;
    }
    if (tune_only) {
        std::printf("tune mean %.3f min %.3f reserve %d max_bits %d over %d edge %.3f\n", tune.mean, tune.minimum,
                    tune.reserve, tune.max_bits, over, tune.edge_minimum);
        return over == 0 && !broken ? 0 : 1;
    }
    report << "\n" << schedule_text(rows);
    std::snprintf(buffer, sizeof buffer,
                  "\ntargets\n  tuning mean PSNR >= 40 dB: %.2f %s\n  tuning minimum PSNR >= 34 dB: %.2f %s\n"
                  "  every line within budget: %d over %s\n  every line decoded before its deadline: worst slack "
                  "%.0f %s\n",
                  tune.mean, mean_ok ? "met" : "MISSED", tune.minimum, min_ok ? "met" : "MISSED", over,
                  budget_ok ? "met" : "MISSED", worst_slack, deadline_ok ? "met" : "MISSED");
    report << buffer;

    std::ofstream out(argv[3]);
    out << report.str();
    if (!out) {
        std::fprintf(stderr, "quality: cannot write %s\n", argv[3]);
        return 1;
    }
    std::printf("\n%s", report.str().c_str());

    // run record
    std::ofstream record(argv[4]);
    record << "# Quality and schedule run\n\n";
    record << "Figures from the bit-exact model (`make quality`), codec constants QINIT = " << QINIT
           << ", D_HI = " << D_HI << ", D_HI2 = " << D_HI2 << ", D_LO = " << D_LO
           << ". The tuning set is the only set the constants were chosen on.\n\n";
    record << "| Set | Frames | Mean PSNR (dB) | Min PSNR (dB) | Worst frame | Min slice-edge PSNR (dB) | Max line bits "
              "| Budget | Lines over | Reserve groups |\n|---|---|---|---|---|---|---|---|---|---|\n";
    for (const SetSummary& s : sets) {
        std::snprintf(buffer, sizeof buffer, "| %s | %d | %.2f | %.2f | %s | %.2f | %d | %d | %d | %d |\n",
                      s.set.c_str(), s.frames, s.mean, s.minimum, s.worst.c_str(), s.edge_minimum, s.max_bits,
                      s.budget, s.over_budget, s.reserve);
        record << buffer;
    }
    record << "\n| Schedule case | Cluster slack (codec clocks) | HUD slack (codec clocks) | Lines 0 and 1 ready "
              "before line 0, cluster / HUD | Record before decode start, cluster / HUD | Bank load |\n"
              "|---|---|---|---|---|---|\n";
    for (const ScheduleRow& row : rows) {
        const ScheduleResult& r = row.result;
        std::snprintf(buffer, sizeof buffer, "| %s | %.0f (line %d) | %.0f (line %d) | %.0f / %.0f | %.0f / %.0f | %.1f%% |\n",
                      row.label.c_str(), r.cluster.worst_slack, r.cluster.worst_line, r.hud.worst_slack,
                      r.hud.worst_line, r.cluster.worst_start_margin, r.hud.worst_start_margin,
                      r.cluster.worst_fetch_margin, r.hud.worst_fetch_margin, 100 * r.bank_load);
        record << buffer;
    }
    record << "\n| Target | Figure | Result |\n|---|---|---|\n";
    std::snprintf(buffer, sizeof buffer,
                  "| Mean PSNR >= 40 dB, tuning set | %.2f dB | %s |\n| No tuning frame below 34 dB | %.2f dB | %s "
                  "|\n| Every line within budget | %d lines over | %s |\n| Every line decoded before its deadline | "
                  "%.0f clocks worst slack | %s |\n",
                  tune.mean, mean_ok ? "met" : "missed", tune.minimum, min_ok ? "met" : "missed", over,
                  budget_ok ? "met" : "missed", worst_slack, deadline_ok ? "met" : "missed");
    record << buffer;
    record << "\n| Frame | Set | PSNR (dB) | Slice-edge PSNR (dB) | Max line bits | Reserve groups | qp range |\n"
              "|---|---|---|---|---|---|---|\n";
    for (const FrameResult& f : frames) {
        std::snprintf(buffer, sizeof buffer, "| %s | %s | %.2f | %.2f | %d | %d | %d to %d |\n", f.name.c_str(),
                      f.set.c_str(), f.psnr, f.edge_psnr, f.max_bits, f.reserve, f.qp_min, f.qp_max);
        record << buffer;
    }
    record << "\nEvery slice line's bits are in build/model/line_bits.csv and every line's worst slack in "
              "build/model/quality_slack.csv. The frames are the project's own renderings, and no photograph or SoC "
              "capture was run. The schedule comes from the model's bank arbiter and decode rules (Codec chapter, "
              "Decode schedule), not from the RTL. The bank round robin rows take mem_bank's job costs, immediate "
              "re-reads and fetch crossings, and the loader rows place every loader burst before the job that it "
              "delays most.\n";
    if (!record) {
        std::fprintf(stderr, "quality: cannot write %s\n", argv[4]);
        return 1;
    }

    if (broken)
        return 1;
    return mean_ok && min_ok && budget_ok && deadline_ok ? 0 : 3;
}
