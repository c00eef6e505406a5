#include "Vcodec_tb.h"
#include "verilated.h"

#include "codec.h"
#include "codec_params.h"

#include <algorithm>
#include <climits>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

int width = TB_WIDTH;
int line_count = 2000;
unsigned seed = 1;
std::vector<std::string> frames;

int passed = 0;
int failed = 0;
int reported = 0;

void fail(const char* unit, long cycle, const char* what, int line, int index, long got, long want)
{
    failed++;
    if (reported++ < 400)
        std::printf("FAIL %s cycle %ld line %d: %s at %d, got 0x%lx, expected 0x%lx\n",
                    unit, cycle, line, what, index, got, want);
}

enum Pattern { FLAT, HRAMP, VRAMP, NOISE, SATURATED, CHECKER, SOFT_NOISE, BURST, EDGES, PATTERNS, FRAME, WORST };

const char* pattern_name[WORST + 1] = {"flat", "hramp", "vramp", "noise", "saturated", "checker",
                                       "soft_noise", "burst", "edges", "", "frame", "worst"};

struct Group {
    int mode;
    int header;
    int pixel_bits;
    int cost;
};

struct Load {
    int front;
    int window;
    int largest;
    int ideal;
    int margin;
    int early;
    std::vector<int> pushes;
};

struct Job {
    int line;
    int pattern;
    std::vector<cdb::Rgb> pixels;
    std::vector<uint16_t> words;
    bool bad;
    bool garbage;
    bool directed = false;
    std::string name;
    std::vector<Group> groups;
    Load load;
};

// pixel k leaves the decoder LATENCY + 2k clocks after line_start is taken
constexpr long LATENCY = 54;

// largest excess of group bits over 8 words a group, over any run of groups
constexpr int EXCESS_BOUND = 9;
constexpr int GROUP_BITS = 128;
constexpr int FIFO_DEPTH = 64;
constexpr int SEARCH_ROUNDS = 20000;

std::mt19937 rng;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }
uint8_t byte_of(int v) { return uint8_t(v < 0 ? 0 : (v > 255 ? 255 : v)); }

void make_line(int pattern, int y, int seed_a, std::vector<cdb::Rgb>& out)
{
    std::mt19937 local(seed_a * 7919 + y);
    auto r = [&](int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(local); };
    std::mt19937 base(seed_a);
    int c0 = int(base() % 256), c1 = int(base() % 256), c2 = int(base() % 256);
    int burst_at = int(base() % unsigned(width));
    for (int x = 0; x < width; x++) {
        cdb::Rgb p{0, 0, 0};
        switch (pattern) {
        case FLAT: p = {uint8_t(c0), uint8_t(c1), uint8_t(c2)}; break;
        case HRAMP: p = {uint8_t((x * 255) / width), uint8_t(255 - (x * 255) / width), uint8_t(c2)}; break;
        case VRAMP: p = {uint8_t(y * 5 + c0), uint8_t(y * 3 + c1), uint8_t(y * 7 + c2)}; break;
        case NOISE: p = {uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))}; break;
        case SATURATED: {
            static const uint8_t table[8][3] = {{255, 0, 0}, {0, 255, 0}, {0, 0, 255}, {255, 255, 0},
                                                {0, 255, 255}, {255, 0, 255}, {255, 255, 255}, {0, 0, 0}};
            int k = ((x / (1 + c0 % 5)) + y) & 7;
            p = {table[k][0], table[k][1], table[k][2]};
            break;
        }
        case CHECKER: {
            bool on = ((x + y) & 1) != 0;
            p = on ? cdb::Rgb{255, 0, 255} : cdb::Rgb{0, 255, 0};
            break;
        }
        case SOFT_NOISE:
            p = {byte_of(c0 + x / 2 + r(-6, 6)), byte_of(c1 + y + r(-6, 6)), byte_of(c2 + r(-3, 3))};
            break;
        case BURST:
            if (x >= burst_at && x < burst_at + width / 3)
                p = {uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))};
            else
                p = {uint8_t(c0), uint8_t(c1), uint8_t(c2)};
            break;
        default: {
            bool on = ((x / 3) & 1) != 0;
            p = on ? cdb::Rgb{255, 255, 255} : cdb::Rgb{0, 0, 0};
            if (y & 1)
                p = on ? cdb::Rgb{0, 0, 0} : cdb::Rgb{255, 255, 255};
            break;
        }
        }
        out[size_t(x)] = p;
    }
}

// a binary ppm, cut into slices of the test width
bool read_frame(const std::string& path, int& frame_width, int& frame_height, std::vector<cdb::Rgb>& pixels)
{
    FILE* f = std::fopen(path.c_str(), "rb");
    if (!f)
        return false;
    int maxval = 0;
    bool ok = std::fscanf(f, "P6 %d %d %d", &frame_width, &frame_height, &maxval) == 3 && maxval == 255 &&
              std::fgetc(f) != EOF && frame_width % width == 0;
    if (ok) {
        pixels.resize(size_t(frame_width) * size_t(frame_height));
        for (auto& p : pixels) {
            int r = std::fgetc(f), g = std::fgetc(f), b = std::fgetc(f);
            if (b == EOF) {
                ok = false;
                break;
            }
            p = cdb::Rgb{uint8_t(r), uint8_t(g), uint8_t(b)};
        }
    }
    std::fclose(f);
    return ok;
}

// the groups of a legal line as the decoder reads them
std::vector<Group> parse_groups(const uint16_t* words)
{
    const int groups = width / 4;
    const int limit = 8 * width;
    int position = 0;
    auto get = [&](int n) {
        int value = 0;
        for (int k = 0; k < n; k++, position++) {
            int bit = position < limit ? (words[position >> 4] >> (15 - (position & 15))) & 1 : 0;
            value = (value << 1) | bit;
        }
        return value;
    };

    std::vector<Group> out;
    int qp = cdb::QINIT;
    int worst_previous = 0;
    int previous[3] = {0, 0, 0};
    for (int g = 0; g < groups; g++) {
        // rate control
        int used = 0, last = cdb::GROUP_TARGET, d = 0;
        if (g >= 2) {
            for (int k = 0; k <= g - 2; k++)
                used += out[size_t(k)].cost;
            last = out[size_t(g - 2)].cost;
            d = used - cdb::GROUP_TARGET * (g - 1);
        }
        int step = 0;
        if (d > cdb::D_HI2 && last > cdb::GROUP_TARGET)
            step = 2;
        else if (d > cdb::D_HI && last > cdb::GROUP_TARGET)
            step = 1;
        else if (d < cdb::D_LO && last < cdb::GROUP_TARGET)
            step = -1;
        qp = std::min(std::max(qp + step, 0), cdb::QP_MAX);
        bool reserve = 8 * width - used - worst_previous - cdb::WORST[qp] < cdb::RESERVE_BITS * (groups - g - 1);
        int mode = reserve ? cdb::QP_RESERVE : qp;
        worst_previous = cdb::WORST[mode];

        // sizes
        Group group{mode, 0, 0, 0};
        int start = position;
        if (reserve) {
            get(cdb::RESERVE_BITS);
            for (int& n : previous)
                n = 0;
        } else {
            for (int& n : previous) {
                if (get(1) != 0) {
                    if (get(1) == 0)
                        n++;
                    else if (get(1) == 0)
                        n--;
                    else
                        n = get(4);
                }
                group.pixel_bits += n;
            }
        }
        group.header = position - start;
        position += 4 * group.pixel_bits;
        group.cost = position - start;
        out.push_back(group);
    }
    return out;
}

// the largest excess over 128 bits a group of any run of groups, over every
// sequence of sizes up to those of qp 0, which covers every step and a reserve
// group (sizes back to 0). A run starts after any sizes.
int size_bound()
{
    const int ny = cdb::NMAX_Y[0] + 1, nc = cdb::NMAX_C[0] + 1;
    auto code = [](int n, int previous) {
        int delta = n - previous;
        return delta == 0 ? 1 : (delta == 1 ? 2 : (delta == -1 ? 3 : 7));
    };
    std::vector<int> best(size_t(ny * nc * nc), INT_MIN);
    int bound = INT_MIN;
    for (int pass = 0; pass < 200; pass++) {
        bool changed = false;
        for (int s = 0; s < ny * nc * nc; s++) {
            int y = s / (nc * nc), co = s / nc % nc, cg = s % nc;
            int value = INT_MIN;
            for (int p = 0; p < ny * nc * nc; p++) {
                int cost = code(y, p / (nc * nc)) + code(co, p / nc % nc) + code(cg, p % nc) + 4 * (y + co + cg);
                value = std::max(value, std::max(best[size_t(p)], 0) + cost - GROUP_BITS);
            }
            if (value != best[size_t(s)]) {
                best[size_t(s)] = value;
                changed = true;
            }
            bound = std::max(bound, value);
        }
        if (!changed)
            return bound;
    }
    return INT_MAX;
}

// clock by clock, the word port, the ring of four words, the unpacker and the
// fifo credit of dec_slice at the full word rate, with the loop taking sample
// k at 49 + 2k or in the clock after it enters the fifo. Gives the clock in
// which each sample enters the fifo, counted from line_start.
std::vector<int> front_end(const std::vector<Group>& groups)
{
    enum { HEAD, PARSE, SIZE, PIXEL, IDLE };
    const int words = width / 2;
    std::vector<int> push(size_t(width), INT_MAX);
    int load_index = 0, ring_write = 0, held = 0, avail = 0, ptr = 0;
    int state = HEAD, group = 0, slot = 0, pixel = 0;
    int credit = 0, popped = 0, last_pop = 47;
    bool done = false;

    for (int clock = 2; popped < width && clock < 40 * width; clock++) {
        const Group& now = groups[size_t(group)];
        bool reserve = now.mode == cdb::QP_RESERVE;
        int stored = std::min(std::max(clock - 2, 0), words);
        bool head_go = state == HEAD && avail >= 21;
        bool pixel_go = state == PIXEL && credit != FIFO_DEPTH && (reserve || avail >= now.pixel_bits);
        int consume = state == SIZE ? now.header : (pixel_go && !reserve ? now.pixel_bits : 0);
        int pixel_freed = reserve ? 0 : ((ptr & 15) + now.pixel_bits) >> 4;
        int other_freed = state == SIZE ? ((ptr & 15) + now.header) >> 4 : 0;
        int crossed = pixel_go ? pixel_freed : other_freed;
        bool room = held + ring_write - crossed <= 3;
        bool line_end = load_index == words;
        bool load = !done && room && (line_end || load_index != stored);
        bool pop = push[size_t(popped)] < clock && clock >= last_pop + 2;

        if (pop) {
            last_pop = clock;
            popped++;
        }
        credit += int(pixel_go) - int(pop);
        if (load && !line_end)
            load_index++;
        avail += 16 * ring_write - consume;
        held += ring_write - crossed;
        ptr = (ptr + consume) & 63;
        ring_write = load;

        if (state == HEAD && head_go)
            state = PARSE;
        else if (state == PARSE)
            state = SIZE;
        else if (state == SIZE)
            state = PIXEL;
        else if (state == PIXEL && pixel_go) {
            push[size_t(pixel++)] = clock + 3;
            if (slot++ == 3) {
                slot = 0;
                if (++group == int(groups.size())) {
                    group--;
                    state = IDLE;
                    done = true;
                } else
                    state = HEAD;
            }
        }
    }
    return push;
}

// bits beyond 8 words a group, before any group (front) and over any run of
// groups (window), and the smallest margin of a sample before its fifo
// deadline, with an ideal ring that loads every clock and with the front end
// of dec_slice
Load measure(const std::vector<Group>& groups)
{
    Load load{INT_MIN, INT_MIN, 0, INT_MAX, INT_MAX, 0, {}};
    int sum = 0, run = 0;
    for (size_t g = 0; g < groups.size(); g++) {
        sum += groups[g].cost - GROUP_BITS;
        run = std::max(run, 0) + groups[g].cost - GROUP_BITS;
        load.front = std::max(load.front, sum);
        load.window = std::max(load.window, run);
        load.largest = std::max(load.largest, groups[g].cost);
        if (4 * g < groups.size())
            load.early += groups[g].cost;
    }

    // word j readable from clock 5 + j, a header waits for 21 bits and takes
    // three clocks, a pixel one, and 32 samples at most in flight
    auto readable = [](int bits) { return 4 + (bits + 15) / 16; };
    int clock = 1, bits = 0, k = 0;
    for (const Group& group : groups) {
        clock = std::max(clock + 1, readable(bits + 21)) + 2;
        bits += group.header;
        for (int j = 0; j < 4; j++, k++) {
            clock = std::max({clock + 1, readable(bits + group.pixel_bits), 2 * k - 14});
            bits += group.pixel_bits;
            load.ideal = std::min(load.ideal, 48 + 2 * k - (clock + 3));
        }
    }

    load.pushes = front_end(groups);
    for (int i = 0; i < width; i++)
        load.margin = std::min(load.margin, 48 + 2 * i - load.pushes[size_t(i)]);
    return load;
}

const cdb::Rgb corner[8] = {{0, 0, 0},     {255, 0, 0},   {0, 255, 0},   {0, 0, 255},
                            {255, 255, 0}, {0, 255, 255}, {255, 0, 255}, {255, 255, 255}};

enum Busy { BUSY_NOISE, BUSY_CORNERS, BUSY_CHECKER, BUSY_SOFT, BUSY_STRIPES, BUSY_KINDS };
const char* busy_name[BUSY_KINDS] = {"noise", "corners", "checker", "soft", "stripes"};

// each group of the stripes holds the steps red to cyan and green to magenta,
// which give sizes 9, 10 and 10 at qp 0 and the largest pixel fields
const cdb::Rgb stripe[4] = {{0, 255, 255}, {0, 255, 0}, {255, 0, 255}, {255, 0, 0}};

// a prefix that steers qp (flat lowers it, soft noise holds it in the middle),
// a busy run, and flat pixels after it
void worst_line(std::mt19937& local, bool soft_prefix, int prefix_groups, int kind, int busy_groups,
                std::vector<cdb::Rgb>& out)
{
    auto r = [&](int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(local); };
    cdb::Rgb level{uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))};
    int pair = r(0, 7);
    for (int x = 0; x < width; x++) {
        int g = x / 4;
        cdb::Rgb p = level;
        if (g < prefix_groups && soft_prefix)
            p = {byte_of(level.r + r(-8, 8)), byte_of(level.g + r(-8, 8)), byte_of(level.b + r(-8, 8))};
        else if (g >= prefix_groups && g < prefix_groups + busy_groups) {
            switch (kind) {
            case BUSY_NOISE: p = {uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))}; break;
            case BUSY_STRIPES: p = stripe[x % 4]; break;
            case BUSY_CORNERS: p = corner[r(0, 7)]; break;
            case BUSY_CHECKER:
                if (x % 4 == 0)
                    pair = r(0, 7);
                p = corner[x & 1 ? 7 - pair : pair];
                break;
            default:
                p = x & 1 ? corner[r(0, 7)] : cdb::Rgb{byte_of(level.r + r(-40, 40)), byte_of(level.g + r(-40, 40)),
                                                       byte_of(level.b + r(-40, 40))};
                break;
            }
        }
        out[size_t(x)] = p;
    }
}

// a restart line, or a line below a restart line (above) so that MED
// prediction is used, each coding the same whatever came before it
struct Candidate {
    std::vector<cdb::Rgb> pixels;
    std::vector<cdb::Rgb> above;
    Load load;
    std::string name;
};

Load load_of(const Candidate& c)
{
    cdb::SliceState state;
    state.reset(width);
    std::vector<uint16_t> words(size_t(cdb::line_words(width)));
    if (!c.above.empty())
        cdb::encode_line(width, 0, c.above.data(), state, words.data(), nullptr);
    cdb::encode_line(width, c.above.empty() ? 0 : 1, c.pixels.data(), state, words.data(), nullptr);
    return measure(parse_groups(words.data()));
}

bool front_first(const Load& a, const Load& b)
{
    if (a.front != b.front)
        return a.front > b.front;
    if (a.margin != b.margin)
        return a.margin < b.margin;
    if (a.window != b.window)
        return a.window > b.window;
    return a.early > b.early;
}

bool margin_first(const Load& a, const Load& b)
{
    if (a.margin != b.margin)
        return a.margin < b.margin;
    if (a.window != b.window)
        return a.window > b.window;
    return a.front > b.front;
}

bool window_first(const Load& a, const Load& b)
{
    if (a.window != b.window)
        return a.window > b.window;
    if (a.margin != b.margin)
        return a.margin < b.margin;
    return a.front > b.front;
}

enum Goal { FRONT, MARGIN, WINDOW, GOALS };
const char* goal_name[GOALS] = {"search, front", "search, margin", "search, window"};
bool (*const goal_order[GOALS])(const Load&, const Load&) = {front_first, margin_first, window_first};

// hill climbing from the best family lines, keeping the best lines found
std::vector<Candidate> search(std::vector<Candidate> population, int goal, int rounds)
{
    std::mt19937 local(seed * 31 + unsigned(width) + unsigned(goal));
    auto r = [&](int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(local); };
    const int groups = width / 4;
    auto better = goal_order[goal];
    auto order = [&](const Candidate& a, const Candidate& b) { return better(a.load, b.load); };
    std::sort(population.begin(), population.end(), order);

    for (int round = 0; round < rounds; round++) {
        Candidate child = population[size_t(r(0, int(population.size()) - 1))];
        child.name = goal_name[goal];
        int edits = r(1, 3);
        for (int e = 0; e < edits; e++) {
            std::vector<cdb::Rgb>& target = !child.above.empty() && r(0, 3) == 0 ? child.above : child.pixels;

            // the front search edits early groups more often
            int g = r(0, groups - 1);
            if (goal == FRONT)
                g = std::min(g, r(0, groups - 1));
            cdb::Rgb* p = target.data() + 4 * g;
            switch (r(0, 5)) {
            case 0:
                for (int j = 0; j < 4; j++)
                    p[j] = corner[r(0, 7)];
                break;
            case 1:
                for (int j = 0; j < 4; j++)
                    p[j] = {uint8_t(r(0, 255)), uint8_t(r(0, 255)), uint8_t(r(0, 255))};
                break;
            case 2:
                for (int j = 0; j < 4; j++)
                    p[j] = g > 0 ? p[-1] : p[j];
                break;
            case 3:
                p[r(0, 3)] = corner[r(0, 7)];
                break;
            case 4:
                for (int j = 0; j < 4; j++)
                    p[j] = stripe[j];
                break;
            default: {
                int from = r(0, groups - 1);
                std::copy(target.begin() + 4 * from, target.begin() + 4 * from + 4, p);
                break;
            }
            }
        }
        child.load = load_of(child);
        if (better(child.load, population.back().load)) {
            population.back() = child;
            std::sort(population.begin(), population.end(), order);
        }
    }
    return population;
}

Job directed_job(int line, const std::vector<cdb::Rgb>& pixels, cdb::SliceState& state, const std::string& name)
{
    Job job;
    job.line = line;
    job.pattern = WORST;
    job.pixels = pixels;
    job.words.resize(size_t(cdb::line_words(width)));
    cdb::encode_line(width, line, job.pixels.data(), state, job.words.data(), nullptr);
    job.bad = false;
    job.garbage = false;
    job.directed = true;
    job.name = name;
    job.groups = parse_groups(job.words.data());
    job.load = measure(job.groups);
    return job;
}

void add_worst_jobs(std::vector<Job>& jobs)
{
    const int groups = width / 4;
    std::vector<int> prefixes = {0, 1, 2, 4, 8, 11, 12, 13, 14, 16, 24, 32, groups / 4, groups / 2,
                                 3 * groups / 4, groups - 16, groups - 8, groups - 4, groups - 2};
    std::sort(prefixes.begin(), prefixes.end());
    prefixes.erase(std::unique(prefixes.begin(), prefixes.end()), prefixes.end());

    // families, the flat ones also below their own inverse
    std::mt19937 local(seed * 17 + unsigned(width));
    std::vector<Candidate> family;
    for (int prefix : prefixes) {
        if (prefix < 0 || prefix >= groups)
            continue;
        for (int soft = 0; soft < 2; soft++)
            for (int kind = 0; kind < BUSY_KINDS; kind++)
                for (int run : {groups, 32}) {
                    Candidate c;
                    c.pixels.resize(size_t(width));
                    worst_line(local, soft != 0, prefix, kind, run, c.pixels);
                    c.load = load_of(c);
                    c.name = std::string(soft ? "soft " : "flat ") + std::to_string(prefix) + " groups, " +
                             busy_name[kind] + " " + std::to_string(std::min(run, groups - prefix));
                    family.push_back(c);
                    if (soft)
                        continue;
                    for (const cdb::Rgb& p : c.pixels)
                        c.above.push_back({uint8_t(255 - p.r), uint8_t(255 - p.g), uint8_t(255 - p.b)});
                    c.load = load_of(c);
                    c.name += " below its inverse";
                    family.push_back(c);
                }
    }

    // every flat prefix and length of stripes, keeping the lines of smallest margin
    std::vector<Candidate> scan;
    for (int prefix = 0; prefix < groups; prefix++)
        for (int run = 1; prefix + run <= groups; run++) {
            Candidate c;
            c.pixels.resize(size_t(width));
            worst_line(local, false, prefix, BUSY_STRIPES, run, c.pixels);
            c.load = load_of(c);
            c.name = "flat " + std::to_string(prefix) + " groups, stripes " +
                     std::to_string(std::min(run, groups - prefix));
            scan.push_back(c);
        }
    std::sort(scan.begin(), scan.end(),
              [](const Candidate& a, const Candidate& b) { return margin_first(a.load, b.load); });
    scan.resize(std::min<size_t>(scan.size(), 24));

    // the step from the flat colour into the stripes sets the first header
    for (size_t i = 0, kept = scan.size(); i < kept; i++)
        for (const cdb::Rgb& level : corner) {
            Candidate c = scan[i];
            for (cdb::Rgb& p : c.pixels)
                if (std::none_of(stripe, stripe + 4, [&](const cdb::Rgb& q) {
                        return p.r == q.r && p.g == q.g && p.b == q.b;
                    }))
                    p = level;
            c.load = load_of(c);
            c.name += ", flat colour " + std::to_string(&level - corner);
            scan.push_back(c);
        }
    std::sort(scan.begin(), scan.end(),
              [](const Candidate& a, const Candidate& b) { return margin_first(a.load, b.load); });
    scan.resize(std::min<size_t>(scan.size(), 24));
    family.insert(family.end(), scan.begin(), scan.end());

    std::vector<Candidate> chosen = family;
    for (int goal = 0; goal < GOALS; goal++) {
        std::vector<Candidate> seeds = family;
        auto better = goal_order[goal];
        std::sort(seeds.begin(), seeds.end(),
                  [&](const Candidate& a, const Candidate& b) { return better(a.load, b.load); });
        seeds.resize(std::min<size_t>(seeds.size(), 16));
        std::vector<Candidate> found = search(seeds, goal, SEARCH_ROUNDS);
        chosen.insert(chosen.end(), found.begin(), found.end());
    }

    cdb::SliceState state;
    state.reset(width);
    int line = 0;
    for (const Candidate& c : chosen) {
        if (!c.above.empty()) {
            jobs.push_back(directed_job(line, c.above, state, c.name + ", above"));
            jobs.push_back(directed_job(line + 1, c.pixels, state, c.name));
        } else
            jobs.push_back(directed_job(line, c.pixels, state, c.name));
        line = (line + 16) % 720;
    }
}

std::vector<Job> make_jobs()
{
    std::vector<Job> jobs;
    cdb::SliceState source;
    source.reset(width);
    int line = 0;

    for (const std::string& path : frames) {
        int frame_width = 0, frame_height = 0;
        std::vector<cdb::Rgb> pixels;
        if (!read_frame(path, frame_width, frame_height, pixels)) {
            std::printf("FAIL cannot read frame %s as slices of %d\n", path.c_str(), width);
            std::exit(1);
        }
        for (int slice = 0; slice < frame_width / width; slice++) {
            source.reset(width);
            for (int y = 0; y < frame_height; y++) {
                Job job;
                job.line = y;
                job.pattern = FRAME;
                job.pixels.assign(pixels.begin() + long(y) * frame_width + long(slice) * width,
                                  pixels.begin() + long(y) * frame_width + long(slice + 1) * width);
                job.words.resize(size_t(cdb::line_words(width)));
                cdb::encode_line(width, y, job.pixels.data(), source, job.words.data(), nullptr);
                job.bad = chance(0.01);
                job.garbage = false;
                jobs.push_back(job);
            }
        }
        line = frame_height % 720;
    }

    const size_t total = jobs.size() + size_t(line_count);
    while (jobs.size() < total) {
        int pattern = uniform(0, PATTERNS - 1);
        int height = uniform(4, 40);
        int seed_a = uniform(1, 1 << 20);
        for (int y = 0; y < height && jobs.size() < total; y++) {
            Job job;
            job.line = line;
            job.pattern = pattern;
            job.pixels.resize(size_t(width));
            make_line(pattern, y, seed_a, job.pixels);
            job.words.resize(size_t(cdb::line_words(width)));
            cdb::encode_line(width, line, job.pixels.data(), source, job.words.data(), nullptr);
            job.bad = chance(0.04);
            job.garbage = !job.bad && chance(0.03);
            if (job.garbage)
                for (auto& w : job.words)
                    w = uint16_t(rng());
            jobs.push_back(job);
            line = (line + 1) % 720;
        }
    }
    add_worst_jobs(jobs);
    return jobs;
}

// one unit's stream of lines, with stalls and planned resets
struct Stream {
    const char* name;
    std::vector<Job>* jobs;
    size_t next = 0;
    bool running = false;
    bool want_start = false;
    int gap = 0;
    long start_cycle = 0;
    int in_index = 0;
    int out_index = 0;
    long reset_at = -1;
    int reset_left = 0;
    bool after_reset = false;
    bool throughput = false;
    double p_in = 1.0;
    double p_out = 1.0;
    long last_take = -10;
    cdb::SliceState state;
    std::vector<uint16_t> expect_words;
    std::vector<cdb::Rgb> expect_pixels;
    int lines_done = 0;
    int lines_reset = 0;
    int pushes = 0;
    int line_margin = 0;
    int model_misses = 0;
    int first_miss = 0;
    std::vector<int> costs;

    void plan()
    {
        gap = chance(0.5) ? 0 : uniform(1, 20);
        want_start = false;
        throughput = chance(0.2);
        p_in = throughput || chance(0.3) ? 1.0 : std::uniform_real_distribution<double>(0.2, 1.0)(rng);
        p_out = throughput || chance(0.3) ? 1.0 : std::uniform_real_distribution<double>(0.2, 1.0)(rng);
        reset_at = chance(0.06) ? uniform(0, 4 * width + 40) : -1;
    }
};

long latency_first = -1;
long worst_late = 0;
int directed_lines = 0;
int smallest_margin = INT_MAX;
std::string smallest_margin_line;
int smallest_ideal = INT_MAX;
int smallest_model = INT_MAX;
int largest_front = INT_MIN;
int largest_window = INT_MIN;
std::string largest_window_line;
int largest_group = 0;
int groups_above = 0;
long enc_full_min = 1L << 30, enc_full_max = 0;
long dec_full_min = 1L << 30, dec_full_max = 0;
long throughput_lines = 0;
long reserve_groups = 0;
int qp_low = 99, qp_high = -1;

// one directed line at the full word rate: costs as parsed, every sample
// counted, and the bit excess within the bound
void check_directed(const Stream& dec, const Job& job, long cycle)
{
    directed_lines++;
    const int groups = width / 4;
    if (int(dec.costs.size()) != groups)
        fail("dec", cycle, ("group costs seen, " + job.name).c_str(), job.line, 0, long(dec.costs.size()), groups);
    for (int g = 0; g < groups && g < int(dec.costs.size()); g++)
        if (dec.costs[size_t(g)] != job.groups[size_t(g)].cost)
            fail("dec", cycle, ("group cost, " + job.name).c_str(), job.line, g, dec.costs[size_t(g)],
                 job.groups[size_t(g)].cost);
    if (dec.pushes != width)
        fail("dec", cycle, ("samples seen, " + job.name).c_str(), job.line, 0, dec.pushes, width);
    if (job.load.window > EXCESS_BOUND)
        fail("dec", cycle, ("bit excess above the bound, " + job.name).c_str(), job.line, 0, job.load.window,
             EXCESS_BOUND);

    if (dec.line_margin < smallest_margin) {
        smallest_margin = dec.line_margin;
        smallest_margin_line = job.name;
    }
    smallest_ideal = std::min(smallest_ideal, job.load.ideal);
    smallest_model = std::min(smallest_model, job.load.margin);
    if (dec.model_misses)
        fail("dec", cycle, ("fifo entry off the timing model, " + job.name).c_str(), job.line, dec.first_miss,
             dec.model_misses, 0);
    largest_front = std::max(largest_front, job.load.front);
    if (job.load.window > largest_window) {
        largest_window = job.load.window;
        largest_window_line = job.name;
    }
    largest_group = std::max(largest_group, job.load.largest);
    for (const Group& group : job.groups)
        groups_above += group.cost > GROUP_BITS;
}

}

int main(int argc, char** argv)
{
    for (int k = 1; k + 1 < argc; k += 2) {
        if (!std::strcmp(argv[k], "--lines"))
            line_count = std::atoi(argv[k + 1]);
        else if (!std::strcmp(argv[k], "--seed"))
            seed = unsigned(std::atoi(argv[k + 1]));
        else if (!std::strcmp(argv[k], "--frame"))
            frames.push_back(argv[k + 1]);
    }
    rng.seed(seed);

    int bound = size_bound();
    if (bound != EXCESS_BOUND) {
        std::printf("FAIL the sizes allow %d bits above 128 bits a group, not %d\n", bound, EXCESS_BOUND);
        failed++;
    }

    Verilated::commandArgs(argc, argv);
    Vcodec_tb* top = new Vcodec_tb;

    std::vector<Job> jobs = make_jobs();
    const int words = cdb::line_words(width);

    Stream enc{"enc", &jobs};
    Stream dec{"dec", &jobs};
    enc.state.reset(width);
    dec.state.reset(width);
    enc.plan();
    dec.plan();

    top->clk = 0;
    top->enc_rst = 1;
    top->dec_rst = 1;
    for (int k = 0; k < 4; k++) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }

    long cycle = 0;
    const long limit = long(jobs.size()) * (30L * width + 400) + 10000;
    int enc_prev_rst = 1, dec_prev_rst = 1;

    while ((enc.next < jobs.size() || enc.running || enc.reset_left) ||
           (dec.next < jobs.size() || dec.running || dec.reset_left)) {
        if (cycle > limit) {
            std::printf("FAIL time-out at cycle %ld\n", cycle);
            failed++;
            break;
        }

        // inputs of this clock
        for (Stream* s : {&enc, &dec}) {
            if (s->running && s->reset_at >= 0 && cycle - s->start_cycle == s->reset_at) {
                s->reset_left = uniform(1, 3);
                s->reset_at = -1;
            }
            if (!s->running && !s->reset_left && s->next < jobs.size()) {
                if (s->after_reset || s->gap == 0)
                    s->want_start = true;
                else
                    s->gap--;
            }
        }

        top->enc_rst = enc.reset_left ? 1 : 0;
        top->enc_line_start = enc.want_start && !enc.reset_left;
        top->enc_line_num = enc.next < jobs.size() ? jobs[enc.next].line : 0;
        bool enc_offer = (enc.running || enc.reset_left) && enc.in_index < width && chance(enc.p_in);
        top->enc_pix_valid = enc_offer;
        if (enc.running && enc.in_index < width) {
            const cdb::Rgb& p = jobs[enc.next - 1].pixels[size_t(enc.in_index)];
            top->enc_pix_rgb = (uint32_t(p.r) << 16) | (uint32_t(p.g) << 8) | p.b;
        }
        top->enc_word_ready = chance(enc.p_out);

        top->dec_rst = dec.reset_left ? 1 : 0;
        top->dec_line_start = dec.want_start && !dec.reset_left;
        top->dec_line_num = dec.next < jobs.size() ? jobs[dec.next].line : 0;
        top->dec_line_bad = dec.next < jobs.size() ? jobs[dec.next].bad : 0;
        bool dec_offer = false;
        if (dec.running || dec.reset_left) {
            const Job& job = jobs[dec.next - 1];
            dec_offer = !job.bad && dec.in_index < words && chance(dec.p_in);
            if (dec.in_index < words)
                top->dec_word_data = job.words[size_t(dec.in_index)];
        }
        top->dec_word_valid = dec_offer;

        top->clk = 0;
        top->eval();

        // checks before the edge
        if (top->enc_rst && (top->enc_pix_ready || top->enc_word_valid || top->enc_line_idle || top->enc_line_done))
            fail("enc", cycle, "handshake during reset", -1, 0, 1, 0);
        if (top->dec_rst && (top->dec_word_ready || top->dec_pix_valid || top->dec_line_idle || top->dec_line_done))
            fail("dec", cycle, "handshake during reset", -1, 0, 1, 0);
        if (!top->enc_rst && enc_prev_rst && enc.after_reset && !top->enc_line_idle)
            fail("enc", cycle, "not idle after reset", -1, 0, 0, 1);
        if (!top->dec_rst && dec_prev_rst && dec.after_reset && !top->dec_line_idle)
            fail("dec", cycle, "not idle after reset", -1, 0, 0, 1);

        // encoder
        if (top->enc_line_start && top->enc_line_idle) {
            Job& job = jobs[enc.next++];
            enc.running = true;
            enc.want_start = false;
            enc.after_reset = false;
            enc.start_cycle = cycle;
            enc.in_index = 0;
            enc.out_index = 0;
            enc.expect_words.assign(size_t(words), 0);
            cdb::LineStats stats;
            cdb::encode_line(width, job.line, job.pixels.data(), enc.state, enc.expect_words.data(), &stats);
            reserve_groups += stats.groups_reserve;
            qp_low = std::min(qp_low, stats.qp_min);
            qp_high = std::max(qp_high, stats.qp_max);
        } else if (enc.running && !top->enc_rst) {
            const Job& job = jobs[enc.next - 1];
            if (top->enc_pix_valid && top->enc_pix_ready) {
                if (cycle - enc.last_take < 2)
                    fail("enc", cycle, "pixels closer than two clocks", job.line, enc.in_index, 1, 2);
                enc.last_take = cycle;
                enc.in_index++;
            }
            if (top->enc_word_valid && top->enc_word_ready) {
                if (enc.out_index >= words)
                    fail("enc", cycle, "word beyond the budget", job.line, enc.out_index, top->enc_word_data, 0);
                else if (top->enc_word_data != enc.expect_words[size_t(enc.out_index)])
                    fail("enc", cycle, std::string(std::string("word, ") + pattern_name[job.pattern]).c_str(),
                         job.line, enc.out_index, top->enc_word_data, enc.expect_words[size_t(enc.out_index)]);
                enc.out_index++;
            }
            if (top->enc_line_done) {
                if (enc.out_index == words && enc.in_index == width)
                    passed++;
                else
                    fail("enc", cycle, "line done early", job.line, enc.out_index, enc.in_index, width);
                if (enc.throughput) {
                    enc_full_min = std::min(enc_full_min, cycle - enc.start_cycle);
                    enc_full_max = std::max(enc_full_max, cycle - enc.start_cycle);
                }
                enc.running = false;
                enc.lines_done++;
                enc.plan();
            }
            if (enc.running && cycle - enc.start_cycle > 30L * width + 400) {
                fail("enc", cycle, "line hangs", job.line, enc.out_index, enc.in_index, width);
                enc.running = false;
                enc.plan();
            }
        }

        // decoder
        if (top->dec_line_start && top->dec_line_idle) {
            Job& job = jobs[dec.next++];
            dec.running = true;
            dec.want_start = false;
            dec.after_reset = false;
            dec.start_cycle = cycle;
            dec.in_index = 0;
            dec.out_index = 0;
            dec.expect_pixels.assign(size_t(width), cdb::Rgb{0, 0, 0});
            if (job.bad)
                cdb::conceal_line(width, job.line, dec.state, dec.expect_pixels.data());
            else
                cdb::decode_line(width, job.line, job.words.data(), dec.state, dec.expect_pixels.data());
            if (job.directed) {
                dec.throughput = true;
                dec.p_in = 1.0;
                dec.reset_at = -1;
            }
            dec.pushes = 0;
            dec.line_margin = INT_MAX;
            dec.model_misses = 0;
            dec.costs.clear();
        } else if (dec.running && !top->dec_rst) {
            const Job& job = jobs[dec.next - 1];
            if (top->dec_word_valid && top->dec_word_ready)
                dec.in_index++;

            // sample k must enter the fifo by 48 + 2k clocks after the start to leave on time
            if (job.directed && top->dec_sample_push) {
                dec.line_margin = std::min(dec.line_margin, int(48 + 2L * dec.pushes - (cycle - dec.start_cycle)));
                if (dec.pushes < width && cycle - dec.start_cycle != job.load.pushes[size_t(dec.pushes)] &&
                    !dec.model_misses++)
                    dec.first_miss = dec.pushes;
                dec.pushes++;
            }
            if (job.directed && top->dec_cost_valid)
                dec.costs.push_back(top->dec_cost);
            if (top->dec_pix_valid) {
                if (dec.out_index >= width) {
                    fail("dec", cycle, "pixel beyond the line", job.line, dec.out_index, 0, 0);
                } else {
                    const cdb::Rgb& p = dec.expect_pixels[size_t(dec.out_index)];
                    long want = (long(p.r) << 16) | (long(p.g) << 8) | p.b;
                    if (long(top->dec_pix_rgb) != want)
                        fail("dec", cycle, std::string(std::string("pixel, ") + pattern_name[job.pattern] +
                                                       (job.bad ? " bad" : "") + (job.garbage ? " garbage" : ""))
                                               .c_str(),
                             job.line, dec.out_index, top->dec_pix_rgb, want);
                    if (top->dec_pix_x != dec.out_index)
                        fail("dec", cycle, "pixel position", job.line, dec.out_index, top->dec_pix_x, dec.out_index);
                    if (dec.throughput) {
                        long latency = cycle - dec.start_cycle - 2L * dec.out_index;
                        if (latency_first < 0)
                            latency_first = latency;
                        worst_late = std::max(worst_late, latency - LATENCY);
                        if (latency != LATENCY)
                            fail("dec", cycle, job.directed ? ("pixel off the fixed latency, " + job.name).c_str()
                                                            : "pixel off the fixed latency at full word rate",
                                 job.line, dec.out_index, latency, LATENCY);
                    }
                }
                dec.out_index++;
            }
            if (top->dec_line_done) {
                bool words_ok = job.bad ? dec.in_index == 0 : dec.in_index == words;
                if (dec.out_index == width && words_ok)
                    passed++;
                else
                    fail("dec", cycle, "line done early", job.line, dec.out_index, dec.in_index, words);
                if (dec.throughput) {
                    throughput_lines++;
                    if (cycle - dec.start_cycle != LATENCY + 2L * width - 1)
                        fail("dec", cycle, "line longer than 2 x WIDTH plus the latency", job.line, 0,
                             cycle - dec.start_cycle, LATENCY + 2L * width - 1);
                    dec_full_min = std::min(dec_full_min, cycle - dec.start_cycle);
                    dec_full_max = std::max(dec_full_max, cycle - dec.start_cycle);
                }
                if (job.directed)
                    check_directed(dec, job, cycle);
                dec.running = false;
                dec.lines_done++;
                dec.plan();
            }
            if (dec.running && cycle - dec.start_cycle > 30L * width + 400) {
                fail("dec", cycle, "line hangs", job.line, dec.out_index, dec.in_index, words);
                dec.running = false;
                dec.plan();
            }
        }

        enc_prev_rst = top->enc_rst;
        dec_prev_rst = top->dec_rst;

        top->clk = 1;
        top->eval();
        cycle++;

        // a reset abandons the line, and the next one starts in the first clock after it
        for (Stream* s : {&enc, &dec}) {
            if (s->reset_left) {
                s->reset_left--;
                if (!s->reset_left) {
                    s->running = false;
                    s->lines_reset++;
                    s->state.reset(width);
                    s->plan();
                    s->after_reset = s->next < jobs.size();
                    s->want_start = s->after_reset;
                    s->reset_at = -1;
                }
            }
        }
    }

    if (reserve_groups == 0) {
        std::printf("FAIL no reserve group was coded\n");
        failed++;
    }
    if (throughput_lines == 0) {
        std::printf("FAIL no line ran at the full word rate\n");
        failed++;
    }
    if (directed_lines == 0 || groups_above == 0) {
        std::printf("FAIL %d directed lines, %d groups above %d bits\n", directed_lines, groups_above, GROUP_BITS);
        failed++;
    }

    std::printf("width %d: %d encoder lines, %d decoder lines, %d and %d reset mid-line\n", width,
                enc.lines_done, dec.lines_done, enc.lines_reset, dec.lines_reset);
    std::printf("width %d: qp %d to %d, %ld reserve groups, %ld decoder lines at full word rate, latency %ld\n",
                width, qp_low, qp_high, reserve_groups, throughput_lines, latency_first);
    std::printf("width %d: at full rate an encoder line takes %ld to %ld clocks, a decoder line %ld to %ld\n",
                width, enc_full_min, enc_full_max, dec_full_min, dec_full_max);
    std::printf("width %d: %d directed lines, worst lateness %ld clocks, smallest margin %d clocks (%s), "
                "%d in the timing model, %d with an ideal ring\n",
                width, directed_lines, worst_late, smallest_margin, smallest_margin_line.c_str(), smallest_model,
                smallest_ideal);
    std::printf("width %d: largest bit excess %d over a run of groups (%s, bound %d), %d before a group, "
                "largest group %d bits, %d groups above %d bits\n",
                width, largest_window, largest_window_line.c_str(), EXCESS_BOUND, largest_front, largest_group,
                groups_above, GROUP_BITS);
    std::printf("%d passed, %d failed\n", passed, failed);

    top->final();
    delete top;
    return failed == 0 && passed > 0 ? 0 : 1;
}
