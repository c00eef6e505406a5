#pragma once

#include "common.h"

namespace tb {

// spi master, mode 0
class SpiMaster {
public:
    explicit SpiMaster(double sck_mhz = 4.0) : half_(Time(500000.0 / sck_mhz)) {}

    struct Transfer {
        std::vector<uint8_t> out;
        int read_bytes = 0;       // after the command, address and turnaround byte
        Time not_before = 0;
        std::function<void(const std::vector<uint8_t>&, Time)> done;
    };

    void write(uint32_t addr, const std::vector<uint8_t>& data, Time not_before,
               std::function<void(const std::vector<uint8_t>&, Time)> done = nullptr) {
        Transfer t;
        t.out = {0x02, uint8_t(addr >> 16), uint8_t(addr >> 8), uint8_t(addr)};
        t.out.insert(t.out.end(), data.begin(), data.end());
        t.not_before = not_before;
        t.done = done;
        queue_.push_back(t);
    }

    void write32(uint32_t addr, uint32_t value, Time not_before,
                 std::function<void(const std::vector<uint8_t>&, Time)> done = nullptr) {
        write(addr, {uint8_t(value >> 24), uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value)}, not_before,
              done);
    }

    void read32(uint32_t addr, Time not_before, std::function<void(uint32_t, Time)> done) {
        read(addr, 4, not_before, [done](const std::vector<uint8_t>& d, Time t) {
            done(uint32_t(d[0]) << 24 | uint32_t(d[1]) << 16 | uint32_t(d[2]) << 8 | d[3], t);
        });
    }

    void read(uint32_t addr, int bytes, Time not_before,
              std::function<void(const std::vector<uint8_t>&, Time)> done, bool first = false) {
        Transfer t;
        t.out = {0x03, uint8_t(addr >> 16), uint8_t(addr >> 8), uint8_t(addr), 0x00};
        t.read_bytes = bytes;
        t.not_before = not_before;
        t.done = done;
        if (first)
            queue_.push_front(t);
        else
            queue_.push_back(t);
    }

    // ahead of every queued transfer, for an access at a chosen instant
    void read32_first(uint32_t addr, Time not_before, std::function<void(uint32_t, Time)> done) {
        read(addr, 4, not_before, [done](const std::vector<uint8_t>& d, Time t) {
            done(uint32_t(d[0]) << 24 | uint32_t(d[1]) << 16 | uint32_t(d[2]) << 8 | d[3], t);
        }, true);
    }

    bool idle() const { return !active_ && queue_.empty(); }
    bool busy() const { return active_; }
    // duration of a transfer of this many bytes, CS# fall to CS# rise
    Time duration(int bytes) const { return Time(bytes) * 16 * half_ + half_; }

    Time next_time() const {
        if (active_)
            return next_;
        if (queue_.empty() || held)
            return INT64_MAX;
        return std::max(queue_.front().not_before, gap_until_);
    }

    void fire(Time t, uint8_t miso) {
        if (!active_) {
            if (held || queue_.empty() || t < std::max(queue_.front().not_before, gap_until_))
                return;
            current_ = queue_.front();
            queue_.pop_front();
            active_ = true;
            bit_ = 0;
            total_bits_ = int(current_.out.size() + current_.read_bytes) * 8;
            received_.assign(current_.out.size() + current_.read_bytes, 0);
            cs_n = 0;
            sck = 0;
            mosi = out_bit(0);
            phase_ = 0;
            next_ = t + half_;
            return;
        }
        if (phase_ == 0) {
            // rising edge, both sides sample
            sck = 1;
            received_[bit_ / 8] |= uint8_t((miso & 1) << (7 - bit_ % 8));
            phase_ = 1;
            next_ = t + half_;
        } else if (phase_ == 1) {
            sck = 0;
            bit_++;
            if (bit_ == total_bits_) {
                phase_ = 2;
            } else {
                mosi = out_bit(bit_);
                phase_ = 0;
            }
            next_ = t + half_;
        } else {
            cs_n = 1;
            mosi = 0;
            active_ = false;
            gap_until_ = t + 4 * half_;
            transfers++;
            if (current_.done) {
                std::vector<uint8_t> data(received_.begin() + long(current_.out.size()), received_.end());
                current_.done(data, t);
            }
        }
    }

    uint8_t sck = 0, cs_n = 1, mosi = 0;
    long transfers = 0;
    bool held = false;  // no new transfer starts, the one in progress ends

private:
    uint8_t out_bit(int bit) const {
        size_t byte = size_t(bit / 8);
        if (byte >= current_.out.size())
            return 0;
        return (current_.out[byte] >> (7 - bit % 8)) & 1;
    }

    Time half_;
    std::deque<Transfer> queue_;
    Transfer current_;
    bool active_ = false;
    int bit_ = 0, total_bits_ = 0, phase_ = 0;
    Time next_ = 0, gap_until_ = 0;
    std::vector<uint8_t> received_;
};

}
