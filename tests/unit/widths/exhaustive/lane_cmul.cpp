// ----------------------------------------------------------------------------
// lane_cmul.cpp : tdpd_lane_cmul against the exact rounded product
// ----------------------------------------------------------------------------

#include "Vtdpd_lane_cmul.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>

struct Vector {
    int64_t x_i;
    int64_t x_q;
    int64_t y_i;
    int64_t y_q;
    int swap;
};

static int64_t sign_extend(uint64_t word, int bits)
{
    return (int64_t)(word << (64 - bits)) >> (64 - bits);
}

// Round by 11 bits, half up
static int64_t round_11(int64_t value)
{
    return (value + 1024) >> 11;
}

// Vector list
// Corners first, then random vectors, then the rounding points. The random
// vectors take two draws each, so a part can skip to its own first vector.
static const int64_t corner_values[] = {-32768, -32767, -16384, -2, -1, 0, 1, 2, 16383, 32766, 32767};
static const uint64_t corner_count = 11 * 11 * 11 * 11 * 2;
static const uint64_t rounding_count = 65536 * 2 * 3;

static Vector corner(uint64_t index)
{
    const int swap = index & 1;
    index >>= 1;
    const int64_t y_q = corner_values[index % 11];
    index /= 11;
    const int64_t y_i = corner_values[index % 11];
    index /= 11;
    const int64_t x_q = corner_values[index % 11];
    index /= 11;
    return {corner_values[index], x_q, y_i, y_q, swap};
}

// Operands that give every residue of I and of Q modulo 2^11 near the limits
static Vector rounding_point(uint64_t index)
{
    const int64_t y_q = -32768 + (int64_t)(index / 6);
    const int swap = (index / 3) & 1;
    switch (index % 3) {
    case 0:
        return {-32768, 0, 0, y_q, swap};
    case 1:
        return {1, -32768, 32767, y_q, swap};
    default:
        return {-32768, 32767, -32768, y_q, swap};
    }
}

int main(int argc, char **argv)
{
    if (argc != 4 || (strcmp(argv[3], "full") != 0 && strcmp(argv[3], "quick") != 0)) {
        fprintf(stderr, "usage: %s PART PARTS full|quick\n", argv[0]);
        return 2;
    }
    const int part = atoi(argv[1]);
    const int parts = atoi(argv[2]);
    const bool quick = strcmp(argv[3], "quick") == 0;
    if (parts < 1 || part < 0 || part >= parts) {
        fprintf(stderr, "part %d of %d does not exist\n", part, parts);
        return 2;
    }

    const uint64_t random_count = quick ? 2000000 : 50000000;
    const uint64_t total = corner_count + random_count + rounding_count;
    const uint64_t first = total * part / parts;
    const uint64_t last = total * (part + 1) / parts;

    std::mt19937_64 generator(12345);
    if (first > corner_count)
        generator.discard(2 * (first - corner_count));

    Vtdpd_lane_cmul *unit = new Vtdpd_lane_cmul;
    uint64_t checked = 0;
    uint64_t wrong = 0;
    int64_t lowest_i = INT64_MAX;
    int64_t highest_i = INT64_MIN;
    int64_t lowest_q = INT64_MAX;
    int64_t highest_q = INT64_MIN;
    Vector previous = {0, 0, 0, 0, 0};
    bool have_previous = false;

    // One vector a cycle
    // The products are registered on the first edge and rounded on the
    // second, so swap goes with the following vector's operands.
    auto step = [&](const Vector &vector, bool flush) {
        unit->x = ((uint32_t)(uint16_t)vector.x_i << 16) | (uint16_t)vector.x_q;
        unit->y = ((uint32_t)(uint16_t)vector.y_i << 16) | (uint16_t)vector.y_q;
        unit->product_en = 1;
        unit->round_en = 1;
        unit->swap = previous.swap;
        unit->clk = 0;
        unit->eval();
        unit->clk = 1;
        unit->eval();

        if (have_previous) {
            const int64_t exact_i = previous.x_i * previous.y_i + previous.x_q * previous.y_q;
            const int64_t exact_q = previous.x_i * previous.y_q - previous.x_q * previous.y_i;
            const int64_t expected_i = round_11(exact_i);
            const int64_t expected_q = previous.swap ? round_11(-exact_q) : round_11(exact_q);

            // A swapped entry gets its last one from the accumulator carry-in.
            const int64_t result_i = sign_extend(unit->round_i, 22);
            const int64_t result_q = sign_extend(unit->round_q, 22) + previous.swap;
            checked++;
            if (result_i < lowest_i)
                lowest_i = result_i;
            if (result_i > highest_i)
                highest_i = result_i;
            if (result_q < lowest_q)
                lowest_q = result_q;
            if (result_q > highest_q)
                highest_q = result_q;
            if (result_i != expected_i || result_q != expected_q) {
                if (wrong < 5)
                    printf("FAIL lane_cmul x (%lld, %lld) y (%lld, %lld) swap %d: result (%lld, %lld), "
                           "expected (%lld, %lld)\n",
                           (long long)previous.x_i, (long long)previous.x_q, (long long)previous.y_i,
                           (long long)previous.y_q, previous.swap, (long long)result_i, (long long)result_q,
                           (long long)expected_i, (long long)expected_q);
                wrong++;
            }
        }
        previous = vector;
        have_previous = !flush;
    };

    // Vectors of this part
    for (uint64_t index = first; index < last; index++) {
        if (index < corner_count) {
            step(corner(index), false);
        } else if (index < corner_count + random_count) {
            const uint64_t draw = generator();
            const int swap = generator() & 1;
            step({(int16_t)draw, (int16_t)(draw >> 16), (int16_t)(draw >> 32), (int16_t)(draw >> 48), swap},
                 false);
        } else {
            step(rounding_point(index - corner_count - random_count), false);
        }
    }
    step({0, 0, 0, 0, 0}, true);

    // Summary
    printf("lane_cmul part %d of %d (%s): %llu checked, %llu wrong, I %lld to %lld, Q with carry %lld to %lld\n",
           part, parts, argv[3], (unsigned long long)checked, (unsigned long long)wrong, (long long)lowest_i,
           (long long)highest_i, (long long)lowest_q, (long long)highest_q);
    delete unit;
    if (checked == 0) {
        printf("FAIL lane_cmul part %d: nothing checked\n", part);
        return 2;
    }
    return wrong == 0 ? 0 : 1;
}
