#pragma once

#include "common.h"
#include "overlay.h"
#include "sram_model.h"
#include <map>

namespace tb {

// test pattern pixel at active column x; select 0 and 5 to 7 are off and give -1
inline long pattern_value(int panel, int width, int select, uint32_t colour, int x) {
    static const uint32_t bars[8] = {0xFFFFFF, 0xFFFF00, 0x00FFFF, 0x00FF00, 0xFF00FF, 0xFF0000, 0x0000FF, 0x000000};
    auto band = [&](int column) -> uint32_t {
        int b = panel == CLUSTER ? 2 * (width / 96) : width / 48;
        if (b == 0 || column >= 48 * b)
            return 0;
        int k = column / b;
        return k < 24 ? 1u << (23 - k) : 0xFFFFFFu ^ (1u << (23 - (k - 24)));
    };
    switch (select) {
    case 1:
        return colour & 0xFFFFFF;
    case 2:
        return bars[x / (width / 8)];
    case 3: {
        uint32_t g = uint32_t(256L * x / width);
        return g << 16 | g << 8 | g;
    }
    case 4:
        if (panel == CLUSTER && (x & 1))
            return 0xFFFFFF ^ band(x - 1);
        return band(x);
    default:
        return -1;
    }
}

inline bool pattern_on(int select) { return select >= 1 && select <= 4; }

inline std::vector<uint32_t> pattern_line(int panel, int width, int select, uint32_t colour) {
    std::vector<uint32_t> line(size_t(width), 0);
    for (int x = 0; x < width; x++)
        line[size_t(x)] = uint32_t(pattern_value(panel, width, select, colour, x));
    return line;
}

// a telltale pixel with coverage above zero in the active area
inline bool slots_drawn(const SlotTable& slots, const IconStore& icons, int width, int height) {
    for (auto& s : slots) {
        if (!s.enable)
            continue;
        for (int row = 0; row < 64; row++)
            for (int col = 0; col < 64; col++)
                if (s.x + col < width && s.y + row < height && icons.at(s.icon & 31, col, row))
                    return true;
    }
    return false;
}

// words of one bank that buffer code k of a panel occupies, from the address map of
// the Memory chapter: cluster buffers from 0, then the hud buffers
struct Region {
    uint32_t base = 0, words = 0;
    bool holds(uint32_t a) const { return a >= base && a < base + words; }
};

// the cluster's two buffers come first in each bank and the HUD's two after
// them, so the HUD's base takes the cluster's geometry, not its own
inline uint32_t record_words(int slice_width) { return uint32_t((slice_width * 8 + 15) / 16 + 1); }

inline Region stored_region(int panel, int code, const int slice_width[2], const int lines[2], uint32_t limp_base,
                            uint32_t limp_words) {
    uint32_t cluster = uint32_t(lines[CLUSTER]) * 2 * record_words(slice_width[CLUSTER]);
    uint32_t hud = uint32_t(lines[HUD]) * record_words(slice_width[HUD]);
    if (code >= 2)
        return {limp_base, limp_words};
    if (panel == CLUSTER)
        return {uint32_t(code) * cluster, cluster};
    return {2 * cluster + uint32_t(code) * hud, hud};
}

// the march of the board test, run over a functional copy of one bank with the
// planted fault, to predict what the engine reports
struct MarchPrediction {
    long errors_min = 0, errors_max = 0;
    // first failures in time order that the engine may report: every read whose
    // word is unknown up to the first certain failure, which ends the list
    struct Failure {
        int element;
        uint32_t addr, expect, read;
        bool read_known;
    };
    std::vector<Failure> first;
    bool pass() const { return errors_max == 0; }
};

class MarchModel {
public:
    MarchModel(bool bank_a, int test_bits, const SramFault& fault, std::function<uint32_t(uint32_t)> initial)
        : bank_a_(bank_a), n_(1u << test_bits), fault_(fault), initial_(initial) {
        width_ = bank_a ? 18 : 16;
        mask_ = (1u << width_) - 1;
    }

    MarchPrediction run() {
        build();
        MarchPrediction p;
        bool certain = false;
        for (size_t k = 0; k < ops_.size(); k++) {
            const Op& op = ops_[k];
            if (op.write) {
                write(k);
                continue;
            }
            bool known = true;
            uint32_t value = read(op.addr, known);
            if (known && value == op.data)
                continue;
            if (known)
                p.errors_min++;
            p.errors_max++;
            if (!certain)
                p.first.push_back({op.element, op.addr, op.data, value, known});
            certain = certain || known;
        }
        p.errors_min = std::min(p.errors_min, 65535L);
        p.errors_max = std::min(p.errors_max, 65535L);
        return p;
    }

    struct Op {
        bool write;
        uint32_t addr, data;
        uint8_t bw_n;
        int element, burst;
    };
    const std::vector<Op>& operations() const { return ops_; }

private:
    struct Cell {
        uint32_t value;
        bool known;
    };

    uint32_t low(uint32_t a) const { return a & mask_; }
    uint32_t high(uint32_t a) const {
        uint32_t v = 0;
        for (int i = 0; i < width_; i++)
            v |= (a >> (16 + i % 5) & 1) << i;
        return v;
    }

    void add(bool write, uint32_t addr, uint32_t data, int element, int burst, uint8_t bw_n = 0) {
        ops_.push_back({write, addr, data & mask_, bw_n, element, burst});
    }

    void build() {
        uint32_t k = std::min(256u, n_);
        int burst = 0;
        for (uint32_t a = 0; a < n_; a++) {
            if (a % k == 0)
                burst++;
            add(true, a, low(a), 0, burst);
        }
        for (int e = 1; e <= 3; e++)
            for (uint32_t b = 0; b < n_ / k; b++) {
                std::vector<uint32_t> block;
                for (uint32_t i = 0; i < k; i++)
                    block.push_back(e == 1 ? b * k + i : n_ - 1 - (b * k + i));
                burst++;
                for (uint32_t a : block)
                    add(false, a, e == 1 ? low(a) : e == 2 ? ~low(a) : high(a), e, burst);
                burst++;
                for (uint32_t a : block)
                    add(true, a, e == 1 ? ~low(a) : e == 2 ? high(a) : ~high(a), e, burst);
            }
        for (uint32_t a = 0; a < n_; a++) {
            if (a % k == 0)
                burst++;
            add(false, a, ~high(a), 4, burst);
        }
        for (int e = 5; e <= 6; e++) {
            burst++;
            for (int i = 0; i < width_; i++)
                add(true, uint32_t(i), e == 5 ? 1u << i : ~(1u << i), e, burst);
            burst++;
            for (int i = 0; i < width_; i++)
                add(false, uint32_t(i), e == 5 ? 1u << i : ~(1u << i), e, burst);
        }
        add(true, 0, 0, 7, ++burst);
        for (int j = 0; j < 21; j++)
            add(true, 1u << j, uint32_t(j + 1), 7, ++burst);
        add(false, 0, 0, 7, ++burst);
        for (int j = 0; j < 21; j++)
            add(false, 1u << j, uint32_t(j + 1), 7, ++burst);
        if (bank_a_) {
            add(true, 0, 0, 8, ++burst);
            add(true, 0, 0x3FFFF, 8, ++burst, 1);
            add(false, 0, 0x2FF00, 8, ++burst);
            add(true, 0, 0, 8, ++burst);
            add(true, 0, 0x3FFFF, 8, ++burst, 2);
            add(false, 0, 0x100FF, 8, ++burst);
        }
    }

    Cell& cell(uint32_t phys) {
        auto it = memory_.find(phys);
        if (it == memory_.end())
            it = memory_.emplace(phys, Cell{initial_(phys) & mask_, true}).first;
        return it->second;
    }

    void write(size_t k) {
        const Op& op = ops_[k];
        using F = SramFault;
        if (fault_.kind == F::CE_HIGH || fault_.kind == F::WE_HIGH)
            return;
        uint32_t value = fault_.data(op.data);
        bool known = true;
        if (fault_.kind == F::HOLD) {
            // the next clock carries the next word of the burst, else a value that the
            // engine's turnaround decides
            bool next = k + 1 < ops_.size() && ops_[k + 1].write && ops_[k + 1].burst == op.burst;
            known = next;
            value = next ? fault_.data(ops_[k + 1].data) : 0;
        }
        uint8_t bw_n = bank_a_ ? fault_.bw_n(op.bw_n) : 0;
        uint32_t keep = (bw_n & 1 ? 0x100FFu : 0) | (bw_n & 2 ? 0x2FF00u : 0);
        Cell& c = cell(fault_.address(op.addr) & 0x1FFFFF);
        if (!known)
            c.known = false;
        else if (keep == 0)
            c.known = true;
        c.value = ((c.value & keep) | (value & ~keep)) & mask_;
    }

    uint32_t read(uint32_t addr, bool& known) {
        using F = SramFault;
        known = true;
        if (fault_.kind == F::CE_HIGH)
            return fault_.data(mask_) & mask_;
        if (fault_.kind == F::WE_LOW) {
            // the read is a write of the undriven bus, and nothing drives the data lines
            cell(fault_.address(addr) & 0x1FFFFF).known = false;
            return fault_.data(mask_) & mask_;
        }
        Cell& c = cell(fault_.address(addr) & 0x1FFFFF);
        known = c.known;
        return fault_.data(c.value) & mask_;
    }

    bool bank_a_;
    uint32_t n_;
    int width_;
    uint32_t mask_;
    SramFault fault_;
    std::function<uint32_t(uint32_t)> initial_;
    std::vector<Op> ops_;
    std::map<uint32_t, Cell> memory_;
};

// every fault of one class on a bank, in a fixed order
inline std::vector<SramFault> fault_list(bool bank_a, const std::string& cls) {
    using F = SramFault;
    std::vector<SramFault> out;
    int data_lines = bank_a ? 18 : 16;
    auto each = [&](F::Kind k, int lines) {
        for (int i = 0; i < lines; i++)
            out.push_back({k, i});
    };
    if (cls == "addr") {
        each(F::ADDR0, 21);
        each(F::ADDR1, 21);
        each(F::ADDR_SHORT, 20);
    } else if (cls == "data") {
        each(F::DATA0, data_lines);
        each(F::DATA1, data_lines);
        each(F::DATA_SHORT, data_lines - 1);
    } else if (cls == "control") {
        out.push_back({F::CE_HIGH, 0});
        out.push_back({F::WE_HIGH, 0});
        out.push_back({F::WE_LOW, 0});
    } else if (cls == "bw" && bank_a) {
        each(F::BW_LOW, 2);
        each(F::BW_HIGH, 2);
    } else if (cls == "hold")
        out.push_back({F::HOLD, 0});
    return out;
}

// fault names as the scenarios write them: addr0:j, addr1:j, addr_short:j, data0:i,
// data1:i, data_short:i, ce_high, we_high, we_low, bw_low:a|b, bw_high:a|b, hold
inline bool parse_fault(const std::string& w, bool bank_a, SramFault& f) {
    using F = SramFault;
    static const std::map<std::string, F::Kind> kinds = {
        {"addr0", F::ADDR0},     {"addr1", F::ADDR1},     {"addr_short", F::ADDR_SHORT}, {"data0", F::DATA0},
        {"data1", F::DATA1},     {"data_short", F::DATA_SHORT}, {"ce_high", F::CE_HIGH}, {"we_high", F::WE_HIGH},
        {"we_low", F::WE_LOW},   {"bw_low", F::BW_LOW},   {"bw_high", F::BW_HIGH},      {"hold", F::HOLD}};
    auto colon = w.find(':');
    auto it = kinds.find(w.substr(0, colon));
    if (it == kinds.end())
        return false;
    f.kind = it->second;
    f.line = 0;
    std::string arg = colon == std::string::npos ? "" : w.substr(colon + 1);
    if (f.kind == F::BW_LOW || f.kind == F::BW_HIGH) {
        if (!bank_a || (arg != "a" && arg != "b"))
            return false;
        f.line = arg == "b";
        return true;
    }
    bool lined = f.kind <= F::DATA_SHORT;
    if (lined != !arg.empty())
        return false;
    if (lined) {
        f.line = int(std::stol(arg));
        int lines = f.kind <= F::ADDR_SHORT ? 21 : bank_a ? 18 : 16;
        bool shorted = f.kind == F::ADDR_SHORT || f.kind == F::DATA_SHORT;
        if (f.line < 0 || f.line >= lines - (shorted ? 1 : 0))
            return false;
    }
    return true;
}

}
