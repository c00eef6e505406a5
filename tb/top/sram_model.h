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

struct SramPins {
    uint32_t addr = 0;
    uint8_t clk = 0, ce_n = 1, we_n = 1;
    uint16_t dq_out = 0, dq_en = 0;
};

class SramModel {
public:
    SramModel(const std::string& name, int addr_bits, uint64_t seed) : name_(name), rng_(seed) {
        mask_ = (1u << addr_bits) - 1;
        mem_.resize(size_t(mask_) + 1);
        for (auto& w : mem_)
            w = uint16_t(rng_.u32());
    }

    // persistent corruption of one stored word, applied on every read
    void corrupt(uint32_t addr, uint16_t xor_mask) { corrupt_[addr & mask_] = xor_mask; }
    void clear_corruption() { corrupt_.clear(); }

    uint16_t peek(uint32_t addr) const { return mem_[addr & mask_]; }
    const std::vector<uint16_t>& memory() const { return mem_; }

    // after every evaluation
    void observe(Time t, const SramPins& p) {
        bool rising = p.clk && !last_.clk;
        if (p.addr != last_.addr)
            addr_change_ = t;
        if (p.ce_n != last_.ce_n)
            ce_change_ = t;
        if (p.we_n != last_.we_n)
            we_change_ = t;
        if ((p.dq_out & p.dq_en) != (last_.dq_out & last_.dq_en) || p.dq_en != last_.dq_en)
            dq_change_ = t;

        // hold after the previous edge
        if (last_edge_ >= 0 && t < last_edge_ + timing_.hold && t > last_edge_) {
            if (edge_ce_ && (addr_change_ == t || we_change_ == t))
                violation(t, "address or WE# changed within the hold time");
            if (ce_change_ == t)
                violation(t, "CE# changed within the hold time");
            if (edge_write_data_ && dq_change_ == t)
                violation(t, "write data changed within the hold time");
        }

        if (p.dq_en && driving_)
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
            if (driving_ && last_.dq_en)
                contention(t, "SRAM turns on while the FPGA drives DQ");
        }
    }

    // bus value seen at the FPGA pins
    uint16_t bus(uint16_t fpga_out, uint16_t fpga_en) const {
        uint16_t floating = uint16_t(0xA5C3 ^ (edges_ * 0x1F1F));
        uint16_t sram = driving_ ? drive_value_ : floating;
        if (driving_ && fpga_en)
            return uint16_t(~(sram ^ fpga_out));
        return uint16_t((fpga_out & fpga_en) | (sram & ~fpga_en));
    }

    int violations = 0, contentions = 0;
    long reads = 0, writes = 0;
    std::vector<std::string> messages;

private:
    struct Command {
        bool valid = false, write = false;
        uint32_t addr = 0;
    };
    struct DriveEvent {
        Time time;
        bool drive;
        uint16_t value;
    };

    void violation(Time t, const char* what) {
        violations++;
        if (messages.size() < 20)
            messages.push_back(fmt("%s at %.3f ns: %s", name_.c_str(), t / 1000.0, what));
    }
    void contention(Time t, const char* what) {
        contentions++;
        if (messages.size() < 20)
            messages.push_back(fmt("%s at %.3f ns: %s", name_.c_str(), t / 1000.0, what));
    }

    void edge(Time t, const SramPins& p) {
        edges_++;
        // setup before this edge
        if (ce_change_ > t - timing_.setup)
            violation(t, "CE# setup");
        if (!p.ce_n && (addr_change_ > t - timing_.setup || we_change_ > t - timing_.setup))
            violation(t, "address or WE# setup");

        // data phase of the command two edges back
        Command c = pipe_[1];
        edge_write_data_ = c.valid && c.write;
        if (c.valid && c.write) {
            if (p.dq_en != 0xFFFF)
                violation(t, "write data not driven on all 16 bits");
            if (dq_change_ > t - timing_.setup)
                violation(t, "write data setup");
            mem_[c.addr] = p.dq_out;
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
            auto it = corrupt_.find(r.addr);
            if (it != corrupt_.end())
                value ^= it->second;
            reads++;
            if (driving_)
                drive_events_.push_back({t + timing_.out_hold, true, uint16_t(~value ^ 0x3C3C)});
            else
                drive_events_.push_back({t + timing_.clock_to_low_z, true, uint16_t(~value ^ 0x3C3C)});
            drive_events_.push_back({t + timing_.clock_to_out, true, value});
            read_cycle_ = true;
        } else {
            if (driving_) {
                drive_events_.push_back({t + timing_.out_hold, true, uint16_t(drive_value_ ^ 0xFFFF)});
                drive_events_.push_back({t + timing_.clock_to_high_z, false, 0});
            }
            read_cycle_ = false;
        }

        pipe_[1] = pipe_[0];
        pipe_[0] = Command{!p.ce_n, !p.we_n, p.addr & mask_};
        edge_ce_ = !p.ce_n;
        last_edge_ = t;
    }

    std::string name_;
    Rng rng_;
    uint32_t mask_;
    std::vector<uint16_t> mem_;
    std::map<uint32_t, uint16_t> corrupt_;
    SramTiming timing_;
    SramPins last_;
    Time addr_change_ = -1000000, ce_change_ = -1000000, we_change_ = -1000000, dq_change_ = -1000000;
    Time last_edge_ = -1;
    bool edge_ce_ = false, edge_write_data_ = false, read_cycle_ = false;
    Command pipe_[2];
    std::deque<DriveEvent> drive_events_;
    bool driving_ = false;
    uint16_t drive_value_ = 0;
    long edges_ = 0;
};

}
