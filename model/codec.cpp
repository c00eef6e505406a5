#include "codec.h"
#include "codec_params.h"

#include <algorithm>
#include <cassert>
#include <cstdlib>

namespace cdb {

namespace {

constexpr int COMPONENTS = 3;
constexpr int GROUP = 4;

int asr(int value, int shift)
{
    return value >= 0 ? value >> shift : -((-value - 1) >> shift) - 1;
}

int clamp(int value, int low, int high)
{
    return value < low ? low : (value > high ? high : value);
}

int low_of(int component) { return component == 0 ? 0 : -255; }
int high_of(int) { return 255; }
int clamp_component(int component, int value)
{
    return clamp(value, low_of(component), high_of(component));
}

void to_ycocg(const Rgb& p, int* x)
{
    int co = p.r - p.b;
    int t = p.b + asr(co, 1);
    int cg = p.g - t;
    x[0] = t + asr(cg, 1);
    x[1] = co;
    x[2] = cg;
}

Rgb to_rgb(int y, int co, int cg)
{
    int t = y - asr(cg, 1);
    int g = cg + t;
    int b = t - asr(co, 1);
    int r = b + co;
    return Rgb{uint8_t(clamp(r, 0, 255)), uint8_t(clamp(g, 0, 255)), uint8_t(clamp(b, 0, 255))};
}

int quantize(int e, int s)
{
    if (s == 0)
        return e;
    int magnitude = (std::abs(e) + (1 << (s - 1))) >> s;
    return e < 0 ? -magnitude : magnitude;
}

int bits_needed(int value)
{
    int n = 1;
    while (value < -(1 << (n - 1)) || value > (1 << (n - 1)) - 1)
        n++;
    return n;
}

// one line of reconstruction, used by both the encoder and the decoder
struct Line {
    int width;
    int line;
    const SliceState& above;
    std::vector<int> rec[COMPONENTS];

    Line(int width, int line, const SliceState& above) : width(width), line(line), above(above)
    {
        for (auto& r : rec)
            r.assign(width, 0);
    }

    int above_of(int component, int i) const
    {
        const std::vector<int16_t>& v = component == 0 ? above.y : (component == 1 ? above.co : above.cg);
        return v[i];
    }

    int predict(int component, int i) const
    {
        if (restart_line(line)) {
            if (i == 0)
                return component == 0 ? 128 : 0;
            return rec[component][i - 1];
        }
        int b = above_of(component, i);
        if (i == 0)
            return b;
        int a = rec[component][i - 1];
        int c = above_of(component, i - 1);
        int lo = std::min(a, b);
        int hi = std::max(a, b);
        if (c >= hi)
            return lo;
        if (c <= lo)
            return hi;
        return a + b - c;
    }

    void store(SliceState& st) const
    {
        for (int i = 0; i < width; i++) {
            st.y[i] = int16_t(rec[0][i]);
            st.co[i] = int16_t(rec[1][i]);
            st.cg[i] = int16_t(rec[2][i]);
        }
    }

    void output(Rgb* out) const
    {
        for (int i = 0; i < width; i++)
            out[i] = to_rgb(rec[0][i], rec[1][i], rec[2][i]);
    }
};

int shift_of(int component, int qp)
{
    return component == 0 ? SHIFT_Y[qp] : SHIFT_C[qp];
}

int nmax_of(int component, int qp)
{
    return component == 0 ? NMAX_Y[qp] : NMAX_C[qp];
}

// backward-adaptive step and mode, replayed identically by the decoder
struct RateControl {
    int width;
    int groups;
    int qp = QINIT;
    int worst_previous = 0;
    std::vector<int> bits;

    explicit RateControl(int width) : width(width), groups(width / GROUP) { bits.reserve(groups); }

    // returns the mode of group g and sets qp to qp(g)
    int next(int g)
    {
        int used = 0;
        int c = GROUP_TARGET;
        int d = 0;
        if (g >= 2) {
            for (int k = 0; k <= g - 2; k++)
                used += bits[k];
            c = bits[g - 2];
            d = used - GROUP_TARGET * (g - 1);
        }

        int step = 0;
        if (d > D_HI2 && c > GROUP_TARGET)
            step = 2;
        else if (d > D_HI && c > GROUP_TARGET)
            step = 1;
        else if (d < D_LO && c < GROUP_TARGET)
            step = -1;
        qp = clamp(qp + step, 0, QP_MAX);

        bool reserve = 8 * width - used - worst_previous - WORST[qp] < RESERVE_BITS * (groups - g - 1);
        int mode = reserve ? QP_RESERVE : qp;
        worst_previous = WORST[mode];
        return mode;
    }

    void done(int cost) { bits.push_back(cost); }
};

class BitWriter {
public:
    BitWriter(uint16_t* out, int words) : out(out), limit(words * 16)
    {
        std::fill(out, out + words, uint16_t(0));
    }

    void put(int value, int n)
    {
        for (int k = n - 1; k >= 0; k--) {
            assert(position < limit);
            if ((value >> k) & 1)
                out[position >> 4] |= uint16_t(1u << (15 - (position & 15)));
            position++;
        }
    }

    int position = 0;

private:
    uint16_t* out;
    int limit;
};

class BitReader {
public:
    BitReader(const uint16_t* in, int words) : in(in), limit(words * 16) {}

    // reads past the end give zeros and mark the line illegal
    int get(int n)
    {
        int value = 0;
        for (int k = 0; k < n; k++) {
            int bit = 0;
            if (position < limit)
                bit = (in[position >> 4] >> (15 - (position & 15))) & 1;
            else
                overrun = true;
            value = (value << 1) | bit;
            position++;
        }
        return value;
    }

    int get_signed(int n)
    {
        int value = get(n);
        if (n > 0 && (value >> (n - 1)) & 1)
            value -= 1 << n;
        return value;
    }

    bool padding_zero() const
    {
        for (int p = position; p < limit; p++)
            if ((in[p >> 4] >> (15 - (p & 15))) & 1)
                return false;
        return true;
    }

    int position = 0;
    bool overrun = false;

private:
    const uint16_t* in;
    int limit;
};

void put_size(BitWriter& writer, int n, int previous)
{
    int delta = n - previous;
    if (delta == 0)
        writer.put(0, 1);
    else if (delta == 1)
        writer.put(2, 2);
    else if (delta == -1)
        writer.put(6, 3);
    else {
        writer.put(7, 3);
        writer.put(n, 4);
    }
}

int get_size(BitReader& reader, int previous)
{
    if (reader.get(1) == 0)
        return previous;
    if (reader.get(1) == 0)
        return previous + 1;
    if (reader.get(1) == 0)
        return previous - 1;
    return reader.get(4);
}

int reserve_low(int component) { return component == 0 ? -16 : -32; }
int reserve_high(int component) { return component == 0 ? 15 : 31; }
int reserve_width(int component) { return component == 0 ? 5 : 6; }

}

void SliceState::reset(int new_width)
{
    width = new_width;
    y.assign(width, 0);
    co.assign(width, 0);
    cg.assign(width, 0);
    conceal = false;
}

void encode_line(int width, int line, const Rgb* in, SliceState& st, uint16_t* out, LineStats* stats)
{
    assert(width % GROUP == 0 && st.width == width);
    const int groups = width / GROUP;

    std::vector<int> source[COMPONENTS];
    for (auto& s : source)
        s.resize(width);
    for (int i = 0; i < width; i++) {
        int x[COMPONENTS];
        to_ycocg(in[i], x);
        for (int k = 0; k < COMPONENTS; k++)
            source[k][i] = x[k];
    }

    Line rec(width, line, st);
    RateControl rate(width);
    BitWriter writer(out, line_words(width));
    int previous_n[COMPONENTS] = {0, 0, 0};
    int reserve_count = 0;
    int qp_min = QP_MAX;
    int qp_max = 0;

    for (int g = 0; g < groups; g++) {
        int mode = rate.next(g);
        qp_min = std::min(qp_min, rate.qp);
        qp_max = std::max(qp_max, rate.qp);
        int start = writer.position;
        int first = g * GROUP;

        if (mode == QP_RESERVE) {
            // pixel 0 sets one step per component for the whole group
            int q[COMPONENTS];
            for (int k = 0; k < COMPONENTS; k++) {
                int e = source[k][first] - rec.predict(k, first);
                q[k] = clamp(quantize(e, 4), reserve_low(k), reserve_high(k));
            }
            for (int j = 0; j < GROUP; j++)
                for (int k = 0; k < COMPONENTS; k++)
                    rec.rec[k][first + j] = clamp_component(k, rec.predict(k, first + j) + q[k] * 16);
            for (int k = 0; k < COMPONENTS; k++) {
                writer.put(q[k] & ((1 << reserve_width(k)) - 1), reserve_width(k));
                previous_n[k] = 0;
            }
            reserve_count++;
        } else {
            int q[GROUP][COMPONENTS];
            for (int j = 0; j < GROUP; j++)
                for (int k = 0; k < COMPONENTS; k++) {
                    int i = first + j;
                    int p = rec.predict(k, i);
                    int s = shift_of(k, mode);
                    q[j][k] = quantize(source[k][i] - p, s);
                    rec.rec[k][i] = clamp_component(k, p + q[j][k] * (1 << s));
                }

            int n[COMPONENTS];
            for (int k = 0; k < COMPONENTS; k++) {
                n[k] = 0;
                for (int j = 0; j < GROUP; j++)
                    if (q[j][k] != 0)
                        n[k] = std::max(n[k], bits_needed(q[j][k]));
                assert(n[k] <= nmax_of(k, mode));
            }

            for (int k = 0; k < COMPONENTS; k++) {
                put_size(writer, n[k], previous_n[k]);
                previous_n[k] = n[k];
            }
            for (int j = 0; j < GROUP; j++)
                for (int k = 0; k < COMPONENTS; k++)
                    if (n[k] > 0)
                        writer.put(q[j][k] & ((1 << n[k]) - 1), n[k]);
        }

        int cost = writer.position - start;
        assert(cost <= WORST[mode]);
        rate.done(cost);
    }

    rec.store(st);
    if (stats) {
        stats->bits_used = writer.position;
        stats->groups_reserve = reserve_count;
        stats->qp_min = qp_min;
        stats->qp_max = qp_max;
    }
}

bool decode_line(int width, int line, const uint16_t* in, SliceState& st, Rgb* out)
{
    assert(width % GROUP == 0 && st.width == width);

    if (st.conceal && !restart_line(line)) {
        conceal_line(width, line, st, out);
        return true;
    }
    st.conceal = false;

    const int groups = width / GROUP;
    Line rec(width, line, st);
    RateControl rate(width);
    BitReader reader(in, line_words(width));
    int previous_n[COMPONENTS] = {0, 0, 0};
    bool legal = true;

    for (int g = 0; g < groups; g++) {
        int mode = rate.next(g);
        int start = reader.position;
        int first = g * GROUP;

        if (mode == QP_RESERVE) {
            int q[COMPONENTS];
            for (int k = 0; k < COMPONENTS; k++) {
                q[k] = reader.get_signed(reserve_width(k));
                previous_n[k] = 0;
            }
            for (int j = 0; j < GROUP; j++)
                for (int k = 0; k < COMPONENTS; k++)
                    rec.rec[k][first + j] = clamp_component(k, rec.predict(k, first + j) + q[k] * 16);
        } else {
            int n[COMPONENTS];
            for (int k = 0; k < COMPONENTS; k++) {
                n[k] = get_size(reader, previous_n[k]);
                if (n[k] < 0 || n[k] > nmax_of(k, mode)) {
                    legal = false;
                    n[k] = clamp(n[k], 0, nmax_of(k, mode));
                }
                previous_n[k] = n[k];
            }
            for (int j = 0; j < GROUP; j++)
                for (int k = 0; k < COMPONENTS; k++) {
                    int i = first + j;
                    int q = reader.get_signed(n[k]);
                    int s = shift_of(k, mode);
                    rec.rec[k][i] = clamp_component(k, rec.predict(k, i) + q * (1 << s));
                }
        }

        rate.done(reader.position - start);
    }

    if (reader.overrun || !reader.padding_zero())
        legal = false;

    rec.store(st);
    rec.output(out);
    return legal;
}

void reconstructed_line(const SliceState& st, Rgb* out)
{
    for (int i = 0; i < st.width; i++)
        out[i] = to_rgb(st.y[i], st.co[i], st.cg[i]);
}

void conceal_line(int width, int line, SliceState& st, Rgb* out)
{
    (void)line;
    assert(st.width == width);
    reconstructed_line(st, out);
    st.conceal = true;
}

}
