#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr double PI = 3.14159265358979323846;

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}

    uint64_t next()
    {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }

    double uniform() { return double(next() >> 11) * (1.0 / 9007199254740992.0); }
    double range(double low, double high) { return low + (high - low) * uniform(); }
    int integer(int low, int high) { return low + int(next() % uint64_t(high - low + 1)); }
    bool chance(double p) { return uniform() < p; }
};

uint32_t hash3(int x, int y, uint32_t seed)
{
    uint32_t h = uint32_t(x) * 0x8DA6B343u ^ uint32_t(y) * 0xD8163841u ^ seed * 0xCB1AB31Fu;
    h ^= h >> 13;
    h *= 0x85EBCA6Bu;
    h ^= h >> 16;
    return h;
}

double floor_of(double v)
{
    double t = double(int64_t(v));
    return t > v ? t - 1.0 : t;
}

double abs_of(double v) { return v < 0 ? -v : v; }
double clamp01(double v) { return v < 0 ? 0 : (v > 1 ? 1 : v); }
double min_of(double a, double b) { return a < b ? a : b; }
double max_of(double a, double b) { return a > b ? a : b; }

// own square root, sine and arctangent from basic ieee operations, so that a
// frame does not change with the c library version
double sqrt_of(double v)
{
    if (v <= 0)
        return 0;
    double r = v > 1 ? v : 1;
    for (int k = 0; k < 60; k++) {
        double next = 0.5 * (r + v / r);
        if (next >= r)
            break;
        r = next;
    }
    return r;
}

double sin_of(double x)
{
    double turns = x / (2 * PI);
    x -= 2 * PI * floor_of(turns + 0.5);
    if (x > PI / 2)
        x = PI - x;
    else if (x < -PI / 2)
        x = -PI - x;
    double x2 = x * x;
    double term = x;
    double sum = x;
    for (int k = 1; k < 10; k++) {
        term *= -x2 / double((2 * k) * (2 * k + 1));
        sum += term;
    }
    return sum;
}

double cos_of(double x) { return sin_of(x + PI / 2); }

double atan_unit(double t)
{
    // t in [0, 1], by two halvings and a series
    double reduced = t / (1 + sqrt_of(1 + t * t));
    reduced = reduced / (1 + sqrt_of(1 + reduced * reduced));
    double r2 = reduced * reduced;
    double term = reduced;
    double sum = reduced;
    for (int k = 1; k < 12; k++) {
        term *= -r2;
        sum += term / double(2 * k + 1);
    }
    return 4 * sum;
}

double atan2_of(double y, double x)
{
    if (x == 0 && y == 0)
        return 0;
    double ax = abs_of(x), ay = abs_of(y);
    double a = ay <= ax ? atan_unit(ay / ax) : PI / 2 - atan_unit(ax / ay);
    if (x < 0)
        a = PI - a;
    return y < 0 ? -a : a;
}

struct Color {
    double r, g, b;
};

Color mix(Color a, Color b, double t)
{
    return Color{a.r + (b.r - a.r) * t, a.g + (b.g - a.g) * t, a.b + (b.b - a.b) * t};
}

Color scale(Color a, double k) { return Color{a.r * k, a.g * k, a.b * k}; }

struct Canvas {
    int width, height;
    std::vector<Color> pixels;

    int clip_x0 = 0, clip_y0 = 0, clip_x1 = 1 << 30, clip_y1 = 1 << 30;

    Canvas(int width, int height) : width(width), height(height), pixels(size_t(width) * height, Color{0, 0, 0}) {}

    void clip(double x0, double y0, double x1, double y1)
    {
        clip_x0 = int(x0);
        clip_y0 = int(y0);
        clip_x1 = int(x1);
        clip_y1 = int(y1);
    }

    void unclip() { clip(0, 0, 1 << 30, 1 << 30); }

    Color& at(int x, int y) { return pixels[size_t(y) * width + x]; }

    void blend(int x, int y, Color c, double alpha)
    {
        if (x < 0 || y < 0 || x >= width || y >= height || alpha <= 0)
            return;
        if (x < clip_x0 || y < clip_y0 || x >= clip_x1 || y >= clip_y1)
            return;
        Color& p = at(x, y);
        p = mix(p, c, alpha > 1 ? 1 : alpha);
    }
};

// value noise, octaves summed
double noise(double x, double y, uint32_t seed)
{
    int xi = int(floor_of(x)), yi = int(floor_of(y));
    double fx = x - xi, fy = y - yi;
    auto corner = [&](int dx, int dy) { return double(hash3(xi + dx, yi + dy, seed) & 0xFFFF) / 65535.0; };
    double sx = fx * fx * (3 - 2 * fx), sy = fy * fy * (3 - 2 * fy);
    double top = corner(0, 0) + (corner(1, 0) - corner(0, 0)) * sx;
    double bottom = corner(0, 1) + (corner(1, 1) - corner(0, 1)) * sx;
    return top + (bottom - top) * sy;
}

double fractal(double x, double y, uint32_t seed, int octaves)
{
    double sum = 0, amplitude = 0.5, total = 0;
    for (int k = 0; k < octaves; k++) {
        sum += amplitude * noise(x, y, seed + 101u * k);
        total += amplitude;
        x *= 2.03;
        y *= 2.03;
        amplitude *= 0.5;
    }
    return sum / total;
}

// primitives

void fill_rect(Canvas& c, double x0, double y0, double x1, double y1, Color color, double alpha = 1)
{
    for (int y = int(max_of(0, floor_of(y0))); y < min_of(c.height, y1 + 1); y++)
        for (int x = int(max_of(0, floor_of(x0))); x < min_of(c.width, x1 + 1); x++) {
            double cx = clamp01(min_of(x + 1, x1) - max_of(x, x0));
            double cy = clamp01(min_of(y + 1, y1) - max_of(y, y0));
            c.blend(x, y, color, alpha * cx * cy);
        }
}

void rounded_rect(Canvas& c, double x0, double y0, double x1, double y1, double radius, Color color, double alpha = 1)
{
    for (int y = int(max_of(0, y0 - 1)); y < min_of(c.height, y1 + 1); y++)
        for (int x = int(max_of(0, x0 - 1)); x < min_of(c.width, x1 + 1); x++) {
            double px = x + 0.5, py = y + 0.5;
            double qx = max_of(max_of(x0 + radius - px, px - (x1 - radius)), 0);
            double qy = max_of(max_of(y0 + radius - py, py - (y1 - radius)), 0);
            double inside = min_of(max_of(max_of(x0 + radius - px, px - (x1 - radius)),
                                          max_of(y0 + radius - py, py - (y1 - radius))),
                                   0);
            double distance = sqrt_of(qx * qx + qy * qy) + inside - radius;
            c.blend(x, y, color, alpha * clamp01(0.5 - distance));
        }
}

void vertical_gradient(Canvas& c, double x0, double y0, double x1, double y1, Color top, Color bottom)
{
    for (int y = int(max_of(0, y0)); y < min_of(c.height, y1); y++) {
        Color row = mix(top, bottom, (y - y0) / max_of(1, y1 - y0));
        for (int x = int(max_of(0, x0)); x < min_of(c.width, x1); x++)
            c.at(x, y) = row;
    }
}

void radial_glow(Canvas& c, double cx, double cy, double radius, Color color, double strength)
{
    for (int y = int(max_of(0, cy - radius)); y < min_of(c.height, cy + radius); y++)
        for (int x = int(max_of(0, cx - radius)); x < min_of(c.width, cx + radius); x++) {
            double dx = x + 0.5 - cx, dy = y + 0.5 - cy;
            double t = 1 - sqrt_of(dx * dx + dy * dy) / radius;
            if (t > 0)
                c.blend(x, y, color, strength * t * t);
        }
}

void line(Canvas& c, double x0, double y0, double x1, double y1, double width, Color color, double alpha = 1)
{
    double r = width / 2;
    double dx = x1 - x0, dy = y1 - y0;
    double length2 = dx * dx + dy * dy;
    int bx0 = int(max_of(0, min_of(x0, x1) - r - 1)), bx1 = int(min_of(c.width - 1, max_of(x0, x1) + r + 1));
    int by0 = int(max_of(0, min_of(y0, y1) - r - 1)), by1 = int(min_of(c.height - 1, max_of(y0, y1) + r + 1));
    for (int y = by0; y <= by1; y++)
        for (int x = bx0; x <= bx1; x++) {
            double px = x + 0.5 - x0, py = y + 0.5 - y0;
            double t = length2 > 0 ? clamp01((px * dx + py * dy) / length2) : 0;
            double ex = px - t * dx, ey = py - t * dy;
            double distance = sqrt_of(ex * ex + ey * ey);
            double coverage = clamp01(r + 0.5 - distance);
            if (r < 0.5)
                coverage *= 2 * r;
            c.blend(x, y, color, alpha * coverage);
        }
}

void polyline(Canvas& c, const std::vector<double>& points, double width, Color color, double alpha = 1)
{
    for (size_t k = 2; k + 1 < points.size(); k += 2)
        line(c, points[k - 2], points[k - 1], points[k], points[k + 1], width, color, alpha);
}

void disc(Canvas& c, double cx, double cy, double radius, Color color, double alpha = 1)
{
    for (int y = int(max_of(0, cy - radius - 1)); y <= min_of(c.height - 1, cy + radius + 1); y++)
        for (int x = int(max_of(0, cx - radius - 1)); x <= min_of(c.width - 1, cx + radius + 1); x++) {
            double dx = x + 0.5 - cx, dy = y + 0.5 - cy;
            c.blend(x, y, color, alpha * clamp01(radius + 0.5 - sqrt_of(dx * dx + dy * dy)));
        }
}

// ring between radii, from angle a0 to a1 (radians, clockwise from the left)
void arc(Canvas& c, double cx, double cy, double r0, double r1, double a0, double a1, Color color0, Color color1,
         double alpha = 1)
{
    for (int y = int(max_of(0, cy - r1 - 1)); y <= min_of(c.height - 1, cy + r1 + 1); y++)
        for (int x = int(max_of(0, cx - r1 - 1)); x <= min_of(c.width - 1, cx + r1 + 1); x++) {
            double dx = x + 0.5 - cx, dy = y + 0.5 - cy;
            double r = sqrt_of(dx * dx + dy * dy);
            double radial = clamp01(min_of(r - r0, r1 - r) + 0.5);
            if (radial <= 0)
                continue;
            double angle = atan2_of(-dy, -dx);
            if (angle < -PI / 2)
                angle += 2 * PI;
            double angular = clamp01(min_of(angle - a0, a1 - angle) * r + 0.5);
            if (angular <= 0)
                continue;
            double t = clamp01((angle - a0) / max_of(1e-6, a1 - a0));
            c.blend(x, y, mix(color0, color1, t), alpha * radial * angular);
        }
}

bool inside_polygon(const std::vector<double>& p, double x, double y)
{
    bool in = false;
    size_t n = p.size() / 2;
    for (size_t i = 0, j = n - 1; i < n; j = i++) {
        double xi = p[2 * i], yi = p[2 * i + 1], xj = p[2 * j], yj = p[2 * j + 1];
        if ((yi > y) != (yj > y) && x < (xj - xi) * (y - yi) / (yj - yi) + xi)
            in = !in;
    }
    return in;
}

void polygon(Canvas& c, const std::vector<double>& p, Color color, double alpha = 1)
{
    double x0 = 1e9, y0 = 1e9, x1 = -1e9, y1 = -1e9;
    for (size_t k = 0; k < p.size(); k += 2) {
        x0 = min_of(x0, p[k]);
        x1 = max_of(x1, p[k]);
        y0 = min_of(y0, p[k + 1]);
        y1 = max_of(y1, p[k + 1]);
    }
    for (int y = int(max_of(0, y0 - 1)); y <= min_of(c.height - 1, y1 + 1); y++)
        for (int x = int(max_of(0, x0 - 1)); x <= min_of(c.width - 1, x1 + 1); x++) {
            int hits = 0;
            for (int sy = 0; sy < 4; sy++)
                for (int sx = 0; sx < 4; sx++)
                    hits += inside_polygon(p, x + (sx + 0.5) / 4, y + (sy + 0.5) / 4);
            c.blend(x, y, color, alpha * hits / 16.0);
        }
}

// stroke font on a 4 x 6 grid, polylines separated by '|'

const char* glyph(char ch)
{
    switch (ch) {
    case '0': return "00,40,46,06,00|06,40";
    case '1': return "11,20,26|16,36";
    case '2': return "00,40,43,03,06,46";
    case '3': return "00,40,46,06|03,43";
    case '4': return "00,03,43|40,46";
    case '5': return "40,00,03,43,46,06";
    case '6': return "40,00,06,46,43,03";
    case '7': return "00,40,16";
    case '8': return "00,40,46,06,00|03,43";
    case '9': return "43,03,00,40,46,06";
    case 'A': return "06,20,46|13,33";
    case 'B': return "00,30,41,42,33,03|33,44,45,36,06,00";
    case 'C': return "40,00,06,46";
    case 'D': return "00,30,42,44,36,06,00";
    case 'E': return "40,00,06,46|03,33";
    case 'F': return "40,00,06|03,33";
    case 'G': return "40,00,06,46,43,23";
    case 'H': return "00,06|40,46|03,43";
    case 'I': return "10,30|20,26|16,36";
    case 'J': return "40,46,06,04";
    case 'K': return "00,06|40,03,46";
    case 'L': return "00,06,46";
    case 'M': return "06,00,23,40,46";
    case 'N': return "06,00,46,40";
    case 'O': return "00,40,46,06,00";
    case 'P': return "06,00,40,43,03";
    case 'Q': return "00,40,46,06,00|24,46";
    case 'R': return "06,00,40,43,03,46";
    case 'S': return "40,00,03,43,46,06";
    case 'T': return "00,40|20,26";
    case 'U': return "00,06,46,40";
    case 'V': return "00,26,40";
    case 'W': return "00,16,23,36,40";
    case 'X': return "00,46|40,06";
    case 'Y': return "00,23,40|23,26";
    case 'Z': return "00,40,06,46";
    case ':': return "21,22|24,25";
    case '.': return "25,26";
    case '-': return "13,33";
    case '/': return "06,40";
    case '%': return "00,11|35,46|40,06";
    default: return "";
    }
}

double text_width(const std::string& s, double size) { return s.size() * size * 6.0 / 6.0 * 0.95; }

void text(Canvas& c, double x, double y, const std::string& s, double size, Color color, double weight = 0.12)
{
    double unit = size / 6.0;
    double stroke = max_of(0.7, size * weight);
    for (char ch : s) {
        const char* g = glyph(ch);
        std::vector<double> points;
        for (const char* p = g;; p++) {
            if (*p >= '0' && *p <= '9' && p[1] >= '0' && p[1] <= '9') {
                points.push_back(x + (p[0] - '0') * unit);
                points.push_back(y + (p[1] - '0') * unit);
                p++;
            } else if (*p == '|' || *p == 0) {
                if (points.size() == 2)
                    points.insert(points.end(), {points[0], points[1]});
                polyline(c, points, stroke, color);
                points.clear();
                if (*p == 0)
                    break;
            }
        }
        x += size * 0.95;
    }
}

void text_centered(Canvas& c, double cx, double y, const std::string& s, double size, Color color, double weight = 0.12)
{
    text(c, cx - text_width(s, size) / 2 + size * 0.15, y, s, size, color, weight);
}

std::string number(int v)
{
    char buffer[16];
    std::snprintf(buffer, sizeof buffer, "%d", v);
    return buffer;
}

std::string two_digits(int v)
{
    char buffer[16];
    std::snprintf(buffer, sizeof buffer, "%02d", v);
    return buffer;
}

// scene pieces

struct Theme {
    Color background_top, background_bottom, accent, needle, text, dim;
};

Theme pick_theme(Random& random)
{
    Theme themes[] = {
        {{10, 14, 24}, {2, 4, 10}, {40, 170, 255}, {255, 60, 30}, {235, 240, 250}, {110, 120, 140}},
        {{24, 18, 14}, {6, 4, 3}, {255, 150, 40}, {255, 80, 20}, {250, 240, 225}, {140, 120, 100}},
        {{14, 22, 18}, {3, 8, 6}, {60, 220, 150}, {255, 255, 255}, {230, 250, 240}, {100, 140, 120}},
        {{30, 30, 36}, {12, 12, 16}, {200, 200, 210}, {230, 30, 60}, {245, 245, 245}, {130, 130, 140}},
    };
    return themes[random.integer(0, 3)];
}

void gauge(Canvas& c, Random& random, const Theme& theme, double cx, double cy, double radius, int max_value,
           int major_step, int minor_per_major, double value_fraction, int red_from, const std::string& unit)
{
    const double a0 = -PI / 6, a1 = PI + PI / 6;
    radial_glow(c, cx, cy, radius * 1.05, scale(theme.accent, 0.35), 0.35);
    disc(c, cx, cy, radius, Color{8, 10, 14}, 0.75);
    arc(c, cx, cy, radius - 6, radius, a0, a1, scale(theme.dim, 0.8), theme.dim);

    double value_angle = a0 + (a1 - a0) * value_fraction;
    arc(c, cx, cy, radius - 30, radius - 12, a0, value_angle, scale(theme.accent, 0.3), theme.accent, 0.9);
    if (red_from > 0)
        arc(c, cx, cy, radius - 30, radius - 12, a0 + (a1 - a0) * red_from / max_value, a1, Color{120, 0, 0},
            Color{255, 30, 20}, 0.8);

    // ticks and numbers
    int majors = max_value / major_step;
    for (int k = 0; k <= majors * minor_per_major; k++) {
        double angle = a0 + (a1 - a0) * k / (majors * minor_per_major);
        bool major = k % minor_per_major == 0;
        double ca = -cos_of(angle), sa = -sin_of(angle);
        double inner = radius - (major ? 58 : 44), outer = radius - 36;
        line(c, cx + ca * inner, cy + sa * inner, cx + ca * outer, cy + sa * outer, major ? 4 : 1.6,
             major ? theme.text : theme.dim);
        if (major) {
            double r = radius - 88;
            std::string label = number(k / minor_per_major * major_step);
            double size = radius * 0.065;
            text_centered(c, cx + ca * r, cy + sa * r - size / 2, label, size, theme.text);
        }
    }

    // digital readout
    int value = int(value_fraction * max_value + 0.5);
    double big = radius * 0.3;
    text_centered(c, cx, cy + radius * 0.18, number(value), big, theme.text, 0.13);
    text_centered(c, cx, cy + radius * 0.55, unit, radius * 0.08, theme.dim);

    // needle and hub
    double ca = -cos_of(value_angle), sa = -sin_of(value_angle);
    double length = radius - 24, base = 9;
    std::vector<double> needle = {cx + ca * length,      cy + sa * length,      cx - sa * base - ca * 30,
                                  cy + ca * base - sa * 30, cx + sa * base - ca * 30, cy - ca * base - sa * 30};
    polygon(c, needle, theme.needle);
    radial_glow(c, cx + ca * length * 0.6, cy + sa * length * 0.6, 40, theme.needle, 0.25);
    disc(c, cx, cy, 26, Color{30, 32, 38});
    disc(c, cx, cy, 18, Color{70, 72, 80});
    (void)random;
}

void icon(Canvas& c, int kind, double x, double y, double size, Color color)
{
    double s = size;
    switch (kind % 6) {
    case 0: // warning triangle
        polygon(c, {x + s / 2, y, x + s, y + s * 0.9, x, y + s * 0.9}, color);
        polygon(c, {x + s / 2, y + s * 0.18, x + s * 0.84, y + s * 0.8, x + s * 0.16, y + s * 0.8}, Color{0, 0, 0});
        line(c, x + s / 2, y + s * 0.35, x + s / 2, y + s * 0.6, s * 0.08, color);
        disc(c, x + s / 2, y + s * 0.7, s * 0.05, color);
        break;
    case 1: // battery
        rounded_rect(c, x, y + s * 0.25, x + s, y + s * 0.85, s * 0.06, color);
        rounded_rect(c, x + s * 0.07, y + s * 0.32, x + s * 0.93, y + s * 0.78, s * 0.04, Color{0, 0, 0});
        fill_rect(c, x + s * 0.18, y + s * 0.13, x + s * 0.32, y + s * 0.25, color);
        fill_rect(c, x + s * 0.68, y + s * 0.13, x + s * 0.82, y + s * 0.25, color);
        line(c, x + s * 0.2, y + s * 0.55, x + s * 0.36, y + s * 0.55, s * 0.06, color);
        line(c, x + s * 0.64, y + s * 0.55, x + s * 0.8, y + s * 0.55, s * 0.06, color);
        line(c, x + s * 0.72, y + s * 0.47, x + s * 0.72, y + s * 0.63, s * 0.06, color);
        break;
    case 2: // headlight beam
        arc(c, x + s * 0.45, y + s / 2, s * 0.28, s * 0.38, -PI / 2, PI / 2, color, color);
        for (int k = 0; k < 4; k++)
            line(c, x + s * 0.55, y + s * (0.25 + 0.17 * k), x + s, y + s * (0.25 + 0.17 * k), s * 0.07, color);
        break;
    case 3: // seat belt figure
        disc(c, x + s / 2, y + s * 0.18, s * 0.14, color);
        rounded_rect(c, x + s * 0.25, y + s * 0.38, x + s * 0.75, y + s * 0.95, s * 0.1, color);
        line(c, x + s * 0.3, y + s * 0.4, x + s * 0.72, y + s * 0.9, s * 0.07, Color{0, 0, 0});
        break;
    case 4: // fuel pump
        rounded_rect(c, x + s * 0.15, y + s * 0.1, x + s * 0.6, y + s * 0.95, s * 0.05, color);
        fill_rect(c, x + s * 0.23, y + s * 0.2, x + s * 0.52, y + s * 0.42, Color{0, 0, 0});
        polyline(c, {x + s * 0.6, y + s * 0.3, x + s * 0.8, y + s * 0.45, x + s * 0.8, y + s * 0.8, x + s * 0.9,
                     y + s * 0.8},
                 s * 0.06, color);
        break;
    default: // engine outline
        polyline(c, {x + s * 0.1, y + s * 0.4, x + s * 0.3, y + s * 0.4, x + s * 0.35, y + s * 0.3, x + s * 0.65,
                     y + s * 0.3, x + s * 0.7, y + s * 0.4, x + s * 0.9, y + s * 0.4, x + s * 0.9, y + s * 0.8,
                     x + s * 0.1, y + s * 0.8, x + s * 0.1, y + s * 0.4},
                 s * 0.08, color);
        break;
    }
}

const char* STREETS[] = {"MAIN ST", "HARBOR RD", "ELM AVE", "KING ST", "RIVER DR", "PARK LN", "A9", "B14",
                         "OAK ST",  "MILL RD",   "N5",      "QUAY",    "WEST AVE", "LAKE RD", "STATION", "FORT ST"};

void map_view(Canvas& c, Random& random, double x0, double y0, double x1, double y1, bool night)
{
    uint32_t seed = uint32_t(random.next());
    Color land = night ? Color{28, 32, 40} : Color{236, 232, 222};
    Color park = night ? Color{24, 48, 36} : Color{196, 226, 180};
    Color water = night ? Color{16, 30, 60} : Color{160, 200, 235};
    Color road = night ? Color{90, 96, 110} : Color{255, 255, 255};
    Color casing = night ? Color{50, 54, 64} : Color{190, 186, 176};
    Color major = night ? Color{170, 130, 60} : Color{250, 210, 120};
    Color label = night ? Color{200, 205, 215} : Color{60, 60, 70};
    c.clip(x0, y0, x1, y1);

    // land, parks and water
    double phase = random.range(0, 100);
    for (int y = int(y0); y < int(y1); y++)
        for (int x = int(x0); x < int(x1); x++) {
            double u = (x - x0) / 220.0 + phase, v = (y - y0) / 220.0;
            double n = fractal(u, v, seed, 4);
            Color p = land;
            if (n > 0.62)
                p = mix(land, park, clamp01((n - 0.62) * 40));
            double w = fractal(u * 0.7 + 13, v * 0.7, seed + 7, 3);
            if (w < 0.3)
                p = mix(p, water, clamp01((0.3 - w) * 40));
            c.at(x, y) = p;
        }

    // building blocks
    int blocks = random.integer(60, 140);
    for (int k = 0; k < blocks; k++) {
        double bx = random.range(x0, x1 - 20), by = random.range(y0, y1 - 20);
        double bw = random.range(6, 28), bh = random.range(6, 28);
        fill_rect(c, bx, by, bx + bw, by + bh, night ? Color{40, 44, 54} : Color{220, 214, 204});
        fill_rect(c, bx, by, bx + bw, by + 1, night ? Color{55, 60, 72} : Color{200, 194, 184});
    }

    // streets, minor first
    struct Street {
        std::vector<double> points;
        double width;
        int name;
    };
    std::vector<Street> streets;
    int count = random.integer(14, 26);
    for (int k = 0; k < count; k++) {
        Street s;
        bool horizontal = random.chance(0.5);
        double start = horizontal ? random.range(y0, y1) : random.range(x0, x1);
        double drift = random.range(-0.4, 0.4);
        int segments = 8;
        for (int j = 0; j <= segments; j++) {
            double t = double(j) / segments;
            double wobble = random.range(-6, 6);
            if (horizontal) {
                s.points.push_back(x0 - 10 + t * (x1 - x0 + 20));
                s.points.push_back(start + drift * t * (x1 - x0) * 0.3 + wobble);
            } else {
                s.points.push_back(start + drift * t * (y1 - y0) * 0.3 + wobble);
                s.points.push_back(y0 - 10 + t * (y1 - y0 + 20));
            }
        }
        s.width = k < 4 ? random.range(9, 14) : (k < 12 ? random.range(4, 7) : random.range(1, 2));
        s.name = random.integer(0, 15);
        streets.push_back(s);
    }
    for (int k = int(streets.size()) - 1; k >= 0; k--) {
        const Street& s = streets[k];
        if (s.width > 3)
            polyline(c, s.points, s.width + 2.5, casing);
        polyline(c, s.points, s.width, k < 4 ? major : road);
    }

    // thin lines: rail and borders
    for (int k = 0; k < 3; k++) {
        double yy = random.range(y0, y1);
        double slope = random.range(-0.2, 0.2);
        line(c, x0, yy, x1, yy + slope * (x1 - x0), 1.0, night ? Color{120, 120, 130} : Color{120, 120, 120});
        for (double xx = x0; xx < x1; xx += 12)
            line(c, xx, yy + slope * (xx - x0) - 2, xx, yy + slope * (xx - x0) + 2, 0.8,
                 night ? Color{120, 120, 130} : Color{120, 120, 120});
    }

    // route along the first major street, then the labels
    polyline(c, streets[0].points, 7, Color{40, 120, 255}, 0.85);
    for (const Street& s : streets) {
        if (s.width < 3)
            continue;
        size_t j = 2 * size_t(random.integer(1, 6));
        double lx = s.points[j], ly = s.points[j + 1];
        double size = s.width > 8 ? 11 : 8;
        if (lx > x0 + 5 && lx < x1 - 80 && ly > y0 + 5 && ly < y1 - 15)
            text(c, lx, ly - size / 2, STREETS[s.name], size, label, 0.1);
    }

    // vehicle marker and scale bar
    double mx = (x0 + x1) / 2, my = y0 + (y1 - y0) * 0.7;
    disc(c, mx, my, 20, Color{40, 120, 255}, 0.25);
    polygon(c, {mx, my - 14, mx + 10, my + 10, mx, my + 5, mx - 10, my + 10}, Color{255, 255, 255});
    line(c, x0 + 20, y1 - 20, x0 + 120, y1 - 20, 2, label);
    text(c, x0 + 20, y1 - 36, "200 M", 9, label, 0.1);

    // panel edge
    rounded_rect(c, x0, y0, x1, y0 + 36, 0, Color{0, 0, 0}, 0.45);
    text(c, x0 + 14, y0 + 9, number(random.integer(1, 9)) + "." + number(random.integer(0, 9)) + " KM", 18,
         Color{255, 255, 255});
    text(c, x0 + 140, y0 + 11, STREETS[random.integer(0, 15)], 14, Color{220, 220, 230});
    c.unclip();
}

void camera_view(Canvas& c, Random& random, double x0, double y0, double x1, double y1)
{
    uint32_t seed = uint32_t(random.next());
    double horizon = y0 + (y1 - y0) * random.range(0.32, 0.45);
    double cx = (x0 + x1) / 2 + random.range(-40, 40);
    double brightness = random.range(0.55, 1.1);
    double sun = random.range(0, 1);

    for (int y = int(y0); y < int(y1); y++)
        for (int x = int(x0); x < int(x1); x++) {
            Color p;
            if (y < horizon) {
                // sky and building fronts
                double t = (y - y0) / (horizon - y0);
                p = mix(Color{150, 170, 200}, Color{200, 205, 210}, t);
                double skyline = horizon - 40 - 90 * fractal((x - x0) / 90.0, 3.0, seed + 3, 2);
                if (y > skyline) {
                    double f = fractal((x - x0) / 6.0, y / 6.0, seed + 5, 3);
                    p = mix(Color{70, 66, 62}, Color{130, 120, 110}, f);
                    if ((int(x - x0) / 9 + int(y) / 13) % 5 == 0)
                        p = scale(p, 0.7);
                }
            } else {
                // ground in perspective
                double depth = (y - horizon) + 1;
                double u = (x - cx) / depth * 40;
                double v = 4000.0 / depth;
                double f = fractal(u / 12.0, v / 12.0, seed + 11, 5);
                double grain = fractal(u / 2.0, v / 2.0, seed + 13, 2);
                p = mix(Color{60, 60, 62}, Color{125, 122, 118}, 0.6 * f + 0.4 * grain);
                if (abs_of(u) > 180)
                    p = mix(p, Color{80, 110, 60}, clamp01((abs_of(u) - 180) / 20));
            }

            // sensor noise and vignette
            double n = (double(hash3(x, y, seed + 17) & 255) - 127.5) / 127.5;
            double dx = (x - (x0 + x1) / 2) / (x1 - x0), dy = (y - (y0 + y1) / 2) / (y1 - y0);
            double vignette = 1 - 0.9 * (dx * dx + dy * dy);
            double gain = brightness * vignette * (1 + 0.15 * sun * (1 - (y - y0) / (y1 - y0)));
            c.at(x, y) = Color{p.r * gain + 7 * n, p.g * gain + 7 * n, p.b * gain + 7 * n};
        }

    // parking guide lines
    c.clip(x0, y0, x1, y1);
    double bottom = y1 - 4;
    Color guides[] = {{40, 220, 60}, {250, 220, 30}, {240, 40, 30}};
    for (int band = 0; band < 3; band++) {
        double t0 = band / 3.0, t1 = (band + 1) / 3.0;
        auto at = [&](double t, int side) {
            double y = bottom - t * (bottom - horizon) * 0.7;
            double half = (x1 - x0) * 0.32 * (1 - t * 0.75);
            return std::vector<double>{cx + side * half, y};
        };
        for (int side = -1; side <= 1; side += 2) {
            auto a = at(t0, side), b = at(t1 - 0.02, side);
            line(c, a[0], a[1], b[0], b[1], 5 - band, guides[2 - band]);
        }
        auto l = at(t1 - 0.02, -1), r = at(t1 - 0.02, 1);
        line(c, l[0], l[1], l[0] + (r[0] - l[0]) * 0.15, l[1], 4 - band, guides[2 - band]);
        line(c, r[0], r[1], r[0] - (r[0] - l[0]) * 0.15, r[1], 4 - band, guides[2 - band]);
    }
    text(c, x0 + 12, y0 + 10, "REAR", 14, Color{255, 255, 255});
    text(c, x0 + 12, y1 - 24, "CHECK SURROUNDINGS", 11, Color{255, 255, 255});
    c.unclip();
}

void status_bar(Canvas& c, Random& random, const Theme& theme, int width)
{
    std::string time = two_digits(random.integer(0, 23)) + ":" + two_digits(random.integer(0, 59));
    text_centered(c, width / 2.0, 16, time, 30, theme.text);
    text(c, 40, 22, number(random.integer(-15, 38)) + " C", 20, theme.dim);
    text(c, width - 320, 22, "ODO " + number(random.integer(1000, 250000)) + " KM", 18, theme.dim);
    text(c, width - 320, 48, "TRIP " + number(random.integer(0, 999)) + "." + number(random.integer(0, 9)), 14,
         theme.dim);
}

void render_cluster(Canvas& c, Random& random)
{
    Theme theme = pick_theme(random);
    vertical_gradient(c, 0, 0, c.width, c.height, theme.background_top, theme.background_bottom);
    radial_glow(c, c.width / 2.0, c.height * 0.55, c.width * 0.45, scale(theme.accent, 0.3), 0.18);

    // centre panel
    int content = random.integer(0, 3);
    double px0 = 640, py0 = 90, px1 = 1280, py1 = 620;
    if (content == 0 || content == 3) {
        map_view(c, random, px0, py0, px1, content == 3 ? 380 : py1, random.chance(0.6));
    }
    if (content == 1 || content == 3) {
        camera_view(c, random, px0, content == 3 ? 384 : py0, px1, py1);
    }
    if (content == 2) {
        map_view(c, random, px0, py0, (px0 + px1) / 2 - 2, py1, random.chance(0.5));
        camera_view(c, random, (px0 + px1) / 2 + 2, py0, px1, py1);
    }
    rounded_rect(c, px0 - 3, py0 - 3, px1 + 3, py0, 0, theme.dim);

    // gauges
    gauge(c, random, theme, 300, 380, 270, 260, 20, 4, random.range(0.02, 0.95), 0, "KM/H");
    gauge(c, random, theme, 1620, 380, 270, 8, 1, 5, random.range(0.05, 0.9), 6, "X1000 RPM");

    // fuel and temperature bars
    for (int side = 0; side < 2; side++) {
        double bx = side ? 1300 : 585;
        double level = random.range(0.1, 1);
        for (int k = 0; k < 10; k++) {
            Color on = k < 2 ? Color{255, 70, 40} : theme.accent;
            double y = 560 - k * 26;
            rounded_rect(c, bx, y, bx + 40, y + 18, 4, k < level * 10 ? on : scale(theme.dim, 0.35));
        }
        icon(c, side ? 4 : 5, bx + 2, 590, 36, theme.dim);
    }

    // telltale row and gear
    int icons = random.integer(3, 6);
    for (int k = 0; k < icons; k++) {
        Color colours[] = {{255, 180, 0}, {255, 40, 30}, {40, 200, 80}, {60, 140, 255}};
        icon(c, random.integer(0, 5), 700 + k * 90, 640, 56, colours[random.integer(0, 3)]);
    }
    const char* gears[] = {"P", "R", "N", "D", "D", "D"};
    text(c, 700, 20, gears[random.integer(0, 5)], 44, theme.accent, 0.16);
    status_bar(c, random, theme, c.width);
}

void render_hud(Canvas& c, Random& random)
{
    Theme theme = pick_theme(random);
    vertical_gradient(c, 0, 0, c.width, c.height, Color{0, 0, 0}, Color{4, 6, 10});

    // lane guidance in perspective
    double horizon = c.height * 0.35, cx = c.width / 2.0 + random.range(-60, 60);
    double curve = random.range(-0.4, 0.4);
    for (int side = -1; side <= 1; side += 2) {
        std::vector<double> points;
        for (int k = 0; k <= 20; k++) {
            double t = k / 20.0;
            double y = c.height - t * (c.height - horizon);
            double half = 420 * (1 - t) + 12;
            points.push_back(cx + side * half + curve * t * t * 300);
            points.push_back(y);
        }
        polyline(c, points, 6, Color{40, 180, 255}, 0.7);
    }
    for (int k = 0; k < 5; k++) {
        double t = 0.1 + k * 0.13;
        double y = c.height - t * (c.height - horizon);
        double w = 260 * (1 - t);
        line(c, cx - w + curve * t * t * 300, y, cx + w + curve * t * t * 300, y, 3 * (1 - t) + 1,
             Color{30, 200, 255}, 0.5);
    }

    // speed and limit
    int speed = random.integer(0, 180);
    text_centered(c, 240, 60, number(speed), 110, theme.text, 0.14);
    text_centered(c, 240, 190, "KM/H", 26, theme.dim);
    int limit = 10 * random.integer(3, 13);
    disc(c, 240, 340, 70, Color{230, 20, 20});
    disc(c, 240, 340, 54, Color{250, 250, 250});
    text_centered(c, 240, 315, number(limit), 48, Color{10, 10, 10}, 0.14);

    // turn arrow and distance
    double ax = 1000, ay = 140;
    polyline(c, {ax, ay + 140, ax, ay + 40, ax + 60, ay + 40}, 22, theme.accent);
    polygon(c, {ax + 60, ay + 5, ax + 110, ay + 40, ax + 60, ay + 75}, theme.accent);
    text_centered(c, ax + 20, ay + 170, number(random.integer(1, 9) * 50) + " M", 40, theme.text);
    text_centered(c, ax + 20, ay + 225, STREETS[random.integer(0, 15)], 20, theme.dim);

    // small map snippet
    if (random.chance(0.6))
        map_view(c, random, 700, 362, 1240, 472, true);

    // warnings
    int icons = random.integer(1, 4);
    for (int k = 0; k < icons; k++)
        icon(c, random.integer(0, 5), 460 + k * 70, 400, 52, Color{255, 170, 0});
    radial_glow(c, 240, 110, 200, scale(theme.accent, 0.5), 0.12);
}

bool write_ppm(const std::string& path, const Canvas& c, int cx, int cy, int width, int height)
{
    FILE* f = std::fopen(path.c_str(), "wb");
    if (!f)
        return false;
    std::fprintf(f, "P6\n%d %d\n255\n", width, height);
    std::vector<uint8_t> row(size_t(width) * 3);
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            const Color& p = c.pixels[size_t(y + cy) * c.width + (x + cx)];
            double v[3] = {p.r, p.g, p.b};
            for (int k = 0; k < 3; k++) {
                double t = v[k] + 0.5;
                row[3 * x + k] = uint8_t(t < 0 ? 0 : (t > 255 ? 255 : int(t)));
            }
        }
        std::fwrite(row.data(), 1, row.size(), f);
    }
    return std::fclose(f) == 0;
}

// ci rasters are crops of the full frame around detailed content
bool render(const std::string& kind, uint64_t seed, const std::string& path)
{
    bool cluster = kind == "cluster" || kind == "cluster-ci";
    bool ci = kind == "cluster-ci" || kind == "hud-ci";
    if (!cluster && kind != "hud" && kind != "hud-ci")
        return false;

    Canvas c(cluster ? 1920 : 1280, cluster ? 720 : 480);
    Random random(seed);
    if (cluster)
        render_cluster(c, random);
    else
        render_hud(c, random);

    if (!ci)
        return write_ppm(path, c, 0, 0, c.width, c.height);
    int width = cluster ? 128 : 64, height = 32;
    Random place(seed ^ 0xC1C1ull);

    // regions with detail: centre panel, gauge scale, telltale row (cluster)
    // and speed digits, turn arrow, lanes and map (hud)
    const int cluster_regions[][4] = {{650, 100, 1140, 580}, {650, 100, 1140, 580}, {40, 130, 420, 420}, {680, 636, 1100, 664}};
    const int hud_regions[][4] = {{100, 50, 330, 180}, {960, 130, 1150, 330}, {380, 250, 900, 440}, {700, 362, 1170, 440}};
    const int* region = cluster ? cluster_regions[place.integer(0, 3)] : hud_regions[place.integer(0, 3)];
    int x = place.integer(region[0], region[2] - width > region[0] ? region[2] - width : region[0]);
    int y = place.integer(region[1], region[3] - height > region[1] ? region[3] - height : region[1]);
    return write_ppm(path, c, x, y, width, height);
}

int usage()
{
    std::fprintf(stderr,
                 "usage: framegen KIND SEED OUT.ppm\n"
                 "       framegen --list FRAMES.txt OUTDIR [--ci]\n"
                 "KIND is cluster, hud, cluster-ci or hud-ci\n");
    return 2;
}

}

int main(int argc, char** argv)
{
    if (argc >= 4 && std::strcmp(argv[1], "--list") == 0) {
        bool ci = argc >= 5 && std::strcmp(argv[4], "--ci") == 0;
        std::ifstream list(argv[2]);
        if (!list) {
            std::fprintf(stderr, "framegen: cannot read %s\n", argv[2]);
            return 1;
        }
        std::string text_line;
        int count = 0;
        while (std::getline(list, text_line)) {
            if (text_line.empty() || text_line[0] == '#')
                continue;
            std::istringstream fields(text_line);
            std::string name, kind, set;
            uint64_t seed;
            if (!(fields >> name >> kind >> seed >> set)) {
                std::fprintf(stderr, "framegen: bad line in %s: %s\n", argv[2], text_line.c_str());
                return 1;
            }
            std::string path = std::string(argv[3]) + "/" + name + (ci ? "-ci" : "") + ".ppm";
            if (!render(ci ? kind + "-ci" : kind, seed, path)) {
                std::fprintf(stderr, "framegen: cannot render %s\n", path.c_str());
                return 1;
            }
            count++;
        }
        std::printf("framegen: %d frames in %s\n", count, argv[3]);
        return count > 0 ? 0 : 1;
    }

    if (argc != 4)
        return usage();
    char* end = nullptr;
    uint64_t seed = std::strtoull(argv[2], &end, 0);
    if (!end || *end) {
        std::fprintf(stderr, "framegen: bad seed %s\n", argv[2]);
        return 2;
    }
    if (!render(argv[1], seed, argv[3])) {
        std::fprintf(stderr, "framegen: cannot render %s %s to %s\n", argv[1], argv[2], argv[3]);
        return 1;
    }
    return 0;
}
