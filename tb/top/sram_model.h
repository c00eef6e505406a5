#pragma once

#include "common.h"
#include <map>

namespace tb {

// 2M x 18 pipelined zbt sram, 16 data bits used, with assumed datasheet
// figures of a 133 MHz or faster part
struct SramTiming {
    Time setup = 1500, hold = 500;
    Time clock_to_out = 3200, out_hold = 1200;
    Time clock_to_low_z = 1200, clock_to_high_z = 3000;
};

// a pin that the bench does not set reads at its disabling level, as a
// board pull would leave it
struct SramPins {
    uint32_t addr = 0;
    uint8_t clk = 0, ce_n = 1, we_n = 1;
    uint16_t dq_out = 0, dq_en = 0;
    uint8_t dqp_out = 0, dqp_en = 0;
    uint8_t ce2 = 0, ce3_n = 1, bw_n = 3, adv_ld_n = 1, cen_n = 1, oe_n = 1, zz = 1, mode = 1;
    bool reset = true;
};

// one board fault of a bank, as the SRAM sees its pins: an address or data line
// stuck or shorted to line + 1 (wired-AND), CE1#, WE# or a byte write enable
// stuck, or write data that misses its hold time, so the word written is the
// bus value of the next clock
struct SramFault {
    enum Kind { NONE, ADDR0, ADDR1, ADDR_SHORT, DATA0, DATA1, DATA_SHORT, CE_HIGH, WE_HIGH, WE_LOW, BW_LOW, BW_HIGH, HOLD };
    Kind kind = NONE;
    int line = 0;  // address or data line, or 0 for BWa# and 1 for BWb#

    uint32_t address(uint32_t a) const {
        uint32_t bit = 1u << line;
        switch (kind) {
        case ADDR0:
            return a & ~bit;
        case ADDR1:
            return a | bit;
        case ADDR_SHORT: {
            uint32_t both = (a >> line) & (a >> (line + 1)) & 1;
            return (a & ~(3u << line)) | both << line | both << (line + 1);
        }
        default:
            return a;
        }
    }
    // an 18-bit word on the data lines, parity in bits 17 and 16
    uint32_t data(uint32_t v) const {
        uint32_t bit = 1u << line;
        switch (kind) {
        case DATA0:
            return v & ~bit;
        case DATA1:
            return v | bit;
        case DATA_SHORT: {
            uint32_t both = (v >> line) & (v >> (line + 1)) & 1;
            return (v & ~(3u << line)) | both << line | both << (line + 1);
        }
        default:
            return v;
        }
    }
    uint8_t bw_n(uint8_t v) const {
        if (kind == BW_LOW)
            return uint8_t(v & ~(1u << line));
        if (kind == BW_HIGH)
            return uint8_t(v | 1u << line);
        return v;
    }
    bool on() const { return kind != NONE; }
    std::string name() const {
        static const char* names[] = {"none", "addr0", "addr1", "addr_short", "data0", "data1", "data_short",
                                      "ce_high", "we_high", "we_low", "bw_low", "bw_high", "hold"};
        bool lined = kind <= DATA_SHORT || kind == BW_LOW || kind == BW_HIGH;
        if (kind == BW_LOW || kind == BW_HIGH)
            return fmt("%s:%c", names[kind], line ? 'b' : 'a');
        return lined && kind != NONE ? fmt("%s:%d", names[kind], line) : std::string(names[kind]);
    }
};

class SramModel {
public:
    SramModel(const std::string& name, int addr_bits, uint64_t seed, bool parity_wired = true)
        : name_(name), rng_(seed), parity_wired_(parity_wired) {
        mask_ = (1u << addr_bits) - 1;
        mem_.resize(size_t(mask_) + 1);
        parity_.resize(size_t(mask_) + 1);
        for (auto& w : mem_)
            w = uint16_t(rng_.u32());
    }

    // a board fault from now on; while one is planted an undriven data line reads
    // high, as through a pull-up, so that a read of a floating bus has one value
    void plant(const SramFault& f) {
        fault_ = f;
        hold_pending_.valid = false;
    }
    void clear_fault() {
        fault_ = SramFault{};
        hold_pending_.valid = false;
    }
    const SramFault& fault() const { return fault_; }
    long fault_effects = 0;  // violations and contentions that the planted fault causes

    // 18-bit word as stored, parity in bits 17 and 16
    uint32_t word(uint32_t addr) const { return uint32_t(parity_[addr & mask_]) << 16 | mem_[addr & mask_]; }

    // every word stored, with its address, after the command's data phase
    std::function<void(Time, uint32_t)> on_write;

    // persistent corruption of one stored word, applied on every read
    void corrupt(uint32_t addr, uint16_t xor_mask) { corrupt_[addr & mask_] = xor_mask; }
    void clear_corruption() { corrupt_.clear(); }

    uint16_t peek(uint32_t addr) const { return mem_[addr & mask_]; }
    void poke(uint32_t addr, uint16_t value) { mem_[addr & mask_] = value; }
    const std::vector<uint16_t>& memory() const { return mem_; }

    // the forwarded clock in phase with the fpga launch edge, as a device with the other
    // ODDRX1F order would give: the part then clocks on the falling edge of the pin as the
    // bench drives it, and an address bit that changes within the hold time is captured
    // at a random value
    bool in_phase = false;
    long address_hold_failures = 0, corrupted_commands = 0;

    // after every evaluation
    void observe(Time t, const SramPins& p) {
        bool rising = in_phase ? !p.clk && last_.clk : p.clk && !last_.clk;
        if (p.addr != last_.addr)
            addr_change_ = t;
        if (p.ce_n != last_.ce_n)
            ce_change_ = t;
        if (p.we_n != last_.we_n)
            we_change_ = t;
        if ((p.dq_out & p.dq_en) != (last_.dq_out & last_.dq_en) || p.dq_en != last_.dq_en ||
            (p.dqp_out & p.dqp_en) != (last_.dqp_out & last_.dqp_en) || p.dqp_en != last_.dqp_en)
            dq_change_ = t;
        if (p.ce2 != last_.ce2 || p.ce3_n != last_.ce3_n || p.bw_n != last_.bw_n || p.adv_ld_n != last_.adv_ld_n ||
            p.cen_n != last_.cen_n)
            control_change_ = t;

        // asynchronous and static controls
        oe_n_ = p.oe_n;
        if (!p.reset && read_cycle_ && p.oe_n && !oe_reported_) {
            oe_reported_ = true;
            violation(t, "OE# high in a read data cycle");
        }
        if (!p.reset && !last_.reset && p.mode != last_.mode)
            violation(t, "MODE changed during operation");

        // hold after the previous edge
        if (last_edge_ >= 0 && t < last_edge_ + timing_.hold && t > last_edge_) {
            if (in_phase && edge_ce_ && addr_change_ == t) {
                address_hold_failures++;
                uint32_t differ = (p.addr ^ last_.addr) & mask_;
                uint32_t pick = differ & rng_.u32();
                if (pipe_[0].valid && pick) {
                    pipe_[0].addr = (pipe_[0].addr & ~pick) | (p.addr & pick & mask_);
                    corrupted_commands++;
                }
            } else if (edge_ce_ && (addr_change_ == t || we_change_ == t))
                violation(t, "address or WE# changed within the hold time");
            if (ce_change_ == t)
                violation(t, "CE# changed within the hold time");
            if (edge_write_data_ && dq_change_ == t)
                violation(t, "write data changed within the hold time");
            if (control_change_ == t)
                violation(t, "a static control changed within the hold time");
        }

        if ((p.dq_en || p.dqp_en) && sram_drives())
            contention(t, "FPGA drives DQ while the SRAM drives it");

        if (rising)
            edge(t, p);
        last_ = p;
    }

    Time next_time() const { return drive_events_.empty() ? INT64_MAX : drive_events_.front().time; }

    void fire(Time t) {
        while (!drive_events_.empty() && drive_events_.front().time <= t) {
            auto e = drive_events_.front();
            drive_events_.pop_front();
            driving_ = e.drive;
            drive_value_ = e.value;
            drive_parity_ = e.parity;
            if (sram_drives() && (last_.dq_en || last_.dqp_en))
                contention(t, "SRAM turns on while the FPGA drives DQ");
        }
    }

    // bus value seen at the FPGA pins
    uint16_t bus(uint16_t fpga_out, uint16_t fpga_en) const {
        uint16_t floating = fault_.on() ? 0xFFFF : uint16_t(0xA5C3 ^ (edges_ * 0x1F1F));
        uint16_t sram = sram_drives() ? drive_value_ : floating;
        if (sram_drives() && fpga_en)
            return uint16_t(~(sram ^ fpga_out));
        return uint16_t((fpga_out & fpga_en) | (sram & ~fpga_en));
    }

    uint8_t bus_parity(uint8_t fpga_out, uint8_t fpga_en) const {
        uint8_t sram = sram_drives() ? drive_parity_ : fault_.on() ? uint8_t(3) : uint8_t(edges_ & 3);
        return uint8_t(((fpga_out & fpga_en) | (sram & ~fpga_en)) & 3);
    }

    uint8_t parity(uint32_t addr) const { return parity_[addr & mask_]; }

    int violations = 0, contentions = 0;
    long reads = 0, writes = 0;
    std::vector<std::string> messages;

private:
    struct Command {
        bool valid = false, write = false;
        uint32_t addr = 0;
        uint8_t bw_n = 0;
    };
    struct DriveEvent {
        Time time;
        bool drive;
        uint16_t value;
        uint8_t parity;
    };

    bool sram_drives() const { return driving_ && !oe_n_; }

    void store(Time t, uint32_t addr, uint8_t bw_n, uint32_t value) {
        uint16_t keep = uint16_t((bw_n & 1 ? 0x00FF : 0) | (bw_n & 2 ? 0xFF00 : 0));
        mem_[addr] = uint16_t((mem_[addr] & keep) | (uint16_t(value) & ~keep));
        parity_[addr] = uint8_t((parity_[addr] & bw_n) | (uint8_t(value >> 16) & ~bw_n & 3));
        if (on_write)
            on_write(t, addr);
    }

    // the word on the data lines as the SRAM receives it
    uint32_t wire_word(const SramPins& p) const {
        uint32_t v = uint32_t(bus_parity(p.dqp_out, p.dqp_en)) << 16 | bus(p.dq_out, p.dq_en);
        if (!parity_wired_)
            v &= 0xFFFF;
        return fault_.data(v);
    }

    // what the planted fault itself makes the bus do is counted apart
    bool excused(const std::string& what) const {
        switch (fault_.kind) {
        case SramFault::WE_HIGH:
            return what.find("drives DQ") != std::string::npos || what.find("turns on") != std::string::npos;
        case SramFault::WE_LOW:
            return what.find("not driven") != std::string::npos;
        case SramFault::BW_HIGH:
            return what.find("BW# high") != std::string::npos;
        default:
            return false;
        }
    }

    void violation(Time t, const char* what) {
        if (excused(what)) {
            fault_effects++;
            return;
        }
        violations++;
        if (messages.size() < 20)
            messages.push_back(fmt("%s at %.3f ns: %s", name_.c_str(), t / 1000.0, what));
    }
    void contention(Time t, const char* what) {
        if (excused(what)) {
            fault_effects++;
            return;
        }
        contentions++;
        if (messages.size() < 20)
            messages.push_back(fmt("%s at %.3f ns: %s", name_.c_str(), t / 1000.0, what));
    }

    // controls that stop the part; the bridge never bursts and never sleeps
    void check_controls(Time t, const SramPins& p) {
        if (p.cen_n)
            violation(t, "CEN# high, the edge is ignored");
        if (p.zz)
            violation(t, "ZZ high, the part sleeps");
        if (p.adv_ld_n)
            violation(t, "ADV/LD# high, a burst advance");
        if (p.mode)
            violation(t, "MODE high, it is driven low");
        if (!p.ce_n && !p.ce2)
            violation(t, "CE2 low while selected");
        if (!p.ce_n && p.ce3_n)
            violation(t, "CE3# high while selected");
        // a byte write with one enable high is legal, the board test's byte element
        if (!p.ce_n && !p.we_n && (p.bw_n & 3) == 3)
            violation(t, "BW# high on both bytes in a write");
    }

    void edge(Time t, const SramPins& pins) {
        SramPins p = pins;
        if (fault_.on()) {
            p.addr = fault_.address(p.addr) & mask_;
            if (fault_.kind == SramFault::CE_HIGH)
                p.ce_n = 1;
            if (fault_.kind == SramFault::WE_HIGH)
                p.we_n = 1;
            if (fault_.kind == SramFault::WE_LOW)
                p.we_n = 0;
            p.bw_n = fault_.bw_n(p.bw_n);
        }
        edges_++;
        // a write that missed its hold time takes what the bus carries at this edge
        if (hold_pending_.valid) {
            store(t, hold_pending_.addr, hold_pending_.bw_n, wire_word(pins));
            hold_pending_.valid = false;
        }
        if (!p.reset)
            check_controls(t, p);
        oe_reported_ = false;

        // setup before this edge
        if (ce_change_ > t - timing_.setup)
            violation(t, "CE# setup");
        if (!p.ce_n && (addr_change_ > t - timing_.setup || we_change_ > t - timing_.setup))
            violation(t, "address or WE# setup");
        if (control_change_ > t - timing_.setup)
            violation(t, "static control setup");
        if (p.cen_n) {
            last_edge_ = t;
            return;
        }

        // data phase of the command two edges back
        Command c = pipe_[1];
        edge_write_data_ = c.valid && c.write;
        if (c.valid && c.write) {
            if (p.dq_en != 0xFFFF)
                violation(t, "write data not driven on all 16 bits");
            if (parity_wired_ && p.dqp_en != 3)
                violation(t, "parity bits not driven in a write");
            if (dq_change_ > t - timing_.setup)
                violation(t, "write data setup");
            if (fault_.kind == SramFault::HOLD)
                hold_pending_ = c;
            else if (fault_.on())
                store(t, c.addr, c.bw_n, wire_word(pins));
            else
                store(t, c.addr, c.bw_n, uint32_t(p.dqp_out & 3) << 16 | p.dq_out);
            writes++;
        }
        if (c.valid && !c.write && p.dq_en)
            contention(t, "FPGA drives DQ at the edge of a read data cycle");
        if (read_cycle_ && p.dq_en)
            contention(t, "FPGA drives DQ at the edge that ends a read data cycle");

        // output schedule for this cycle: a pipelined part registers its
        // output at the edge after the address, so a read at edge k drives
        // tCO after edge k+1 and the controller samples it at edge k+2, the
        // same edge at which write data of edge k is taken
        Command r = pipe_[0];
        drive_events_.clear();
        if (r.valid && !r.write) {
            uint16_t value = mem_[r.addr];
            uint8_t parity = parity_[r.addr];
            auto it = corrupt_.find(r.addr);
            if (it != corrupt_.end())
                value ^= it->second;
            if (fault_.on()) {
                uint32_t w = fault_.data(uint32_t(parity) << 16 | value);
                value = uint16_t(w);
                parity = uint8_t(w >> 16 & 3);
            }
            reads++;
            if (driving_)
                drive_events_.push_back({t + timing_.out_hold, true, uint16_t(~value ^ 0x3C3C), uint8_t(~parity & 3)});
            else
                drive_events_.push_back({t + timing_.clock_to_low_z, true, uint16_t(~value ^ 0x3C3C), uint8_t(~parity & 3)});
            drive_events_.push_back({t + timing_.clock_to_out, true, value, parity});
            read_cycle_ = true;
            if (!p.reset && p.oe_n) {
                oe_reported_ = true;
                violation(t, "OE# high in a read data cycle");
            }
        } else {
            if (driving_) {
                drive_events_.push_back({t + timing_.out_hold, true, uint16_t(drive_value_ ^ 0xFFFF), uint8_t(~drive_parity_ & 3)});
                drive_events_.push_back({t + timing_.clock_to_high_z, false, 0, 0});
            }
            read_cycle_ = false;
        }

        // a command needs every chip enable and a load
        bool selected = !p.ce_n && p.ce2 && !p.ce3_n && !p.adv_ld_n && !p.zz;
        pipe_[1] = pipe_[0];
        pipe_[0] = Command{selected, !p.we_n, p.addr & mask_, uint8_t(p.bw_n & 3)};
        edge_ce_ = !p.ce_n;
        last_edge_ = t;
    }

    std::string name_;
    Rng rng_;
    uint32_t mask_;
    bool parity_wired_;
    std::vector<uint16_t> mem_;
    std::vector<uint8_t> parity_;
    std::map<uint32_t, uint16_t> corrupt_;
    SramFault fault_;
    Command hold_pending_;
    SramTiming timing_;
    SramPins last_;
    Time addr_change_ = -1000000, ce_change_ = -1000000, we_change_ = -1000000, dq_change_ = -1000000;
    Time control_change_ = -1000000;
    Time last_edge_ = -1;
    bool edge_ce_ = false, edge_write_data_ = false, read_cycle_ = false;
    Command pipe_[2];
    std::deque<DriveEvent> drive_events_;
    bool driving_ = false, oe_n_ = true, oe_reported_ = false;
    uint16_t drive_value_ = 0;
    uint8_t drive_parity_ = 0;
    long edges_ = 0;
};

}
