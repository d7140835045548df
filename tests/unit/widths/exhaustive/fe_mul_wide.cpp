// ----------------------------------------------------------------------------
// fe_mul_wide.cpp : tdpd_fe_mul_wide against the exact biased product
// ----------------------------------------------------------------------------

#include "Vtdpd_fe_mul_wide.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>

struct Vector {
    int64_t a;
    int64_t b;
    int64_t bias;
};

static int64_t sign_extend(uint64_t word, int bits)
{
    return (int64_t)(word << (64 - bits)) >> (64 - bits);
}

// Vector list
// The basis generator uses the unit for squares with bias 64 and for a x P
// with P in [0, 2^23] and bias 2^(21 - s), s from 0 to 15. The list holds
// every square, seven edge values of P for every a and s, and random pairs.
static const int64_t power_limit = 1 << 23;
static const int64_t power_edges[] = {power_limit, power_limit - 1, 0, 1, power_limit - 64, (1 << 18) - 1, 1 << 18};
static const uint64_t square_count = 65536;
static const uint64_t edge_count = 65536 * 16 * 7;

static Vector edge(uint64_t index)
{
    const int64_t b = power_edges[index % 7];
    const int shift = (index / 7) % 16;
    const int64_t a = -32768 + (int64_t)(index / (7 * 16));
    return {a, b, 1ll << (21 - shift)};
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

    const uint64_t random_count = quick ? 2000000 : 100000000;
    const uint64_t random_start = square_count + edge_count;
    const uint64_t total = random_start + random_count;
    const uint64_t first = total * part / parts;
    const uint64_t last = total * (part + 1) / parts;

    // One draw per random vector
    std::mt19937_64 generator(7);
    if (first > random_start)
        generator.discard(first - random_start);

    Vtdpd_fe_mul_wide *unit = new Vtdpd_fe_mul_wide;
    uint64_t checked = 0;
    uint64_t wrong = 0;
    int64_t lowest = INT64_MAX;
    int64_t highest = INT64_MIN;
    Vector previous = {0, 0, 0};
    bool have_previous = false;

    // One vector a cycle
    // The product leaves two edges after its operands are applied.
    auto step = [&](const Vector &vector, bool flush) {
        unit->a = (uint16_t)vector.a;
        unit->b = (uint32_t)vector.b & 0x1FFFFFF;
        unit->bias = (uint32_t)vector.bias;
        unit->clk = 0;
        unit->eval();
        unit->clk = 1;
        unit->eval();

        if (have_previous) {
            const int64_t expected = previous.a * previous.b + previous.bias;
            const int64_t product = sign_extend(unit->product, 41);
            checked++;
            if (product < lowest)
                lowest = product;
            if (product > highest)
                highest = product;
            if (product != expected) {
                if (wrong < 5)
                    printf("FAIL fe_mul_wide a %lld b %lld bias %lld: product %lld, expected %lld\n",
                           (long long)previous.a, (long long)previous.b, (long long)previous.bias,
                           (long long)product, (long long)expected);
                wrong++;
            }
        }
        previous = vector;
        have_previous = !flush;
    };

    // Vectors of this part
    for (uint64_t index = first; index < last; index++) {
        if (index < square_count) {
            const int64_t x = -32768 + (int64_t)index;
            step({x, x, 64}, false);
        } else if (index < random_start) {
            step(edge(index - square_count), false);
        } else {
            const uint64_t draw = generator();
            step({(int16_t)draw, (int64_t)((draw >> 16) % (power_limit + 1)), 1ll << (21 - (int)((draw >> 48) & 15))},
                 false);
        }
    }
    step({0, 0, 0}, true);

    // Summary
    printf("fe_mul_wide part %d of %d (%s): %llu checked, %llu wrong, product %lld to %lld\n", part, parts,
           argv[3], (unsigned long long)checked, (unsigned long long)wrong, (long long)lowest,
           (long long)highest);
    delete unit;
    if (checked == 0) {
        printf("FAIL fe_mul_wide part %d: nothing checked\n", part);
        return 2;
    }
    return wrong == 0 ? 0 : 1;
}
