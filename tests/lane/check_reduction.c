/* Lane reduction sweep */

#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>

#define MODULUS 2013265921ULL
#define HIGH_COUNT (1ULL << 35)
#define LOW_MASK ((1ULL << 27) - 1)
#define SERIES_MASK ((1ULL << 40) - 1)
#define BLOCKS 64
#define LOW_POINTS 6

struct carry_save {
    uint64_t sum;
    uint64_t carry;
};

static struct carry_save compress(uint64_t x, uint64_t y, uint64_t z)
{
    struct carry_save result;

    result.sum = x ^ y ^ z;
    result.carry = (((x & y) | (x & z) | (y & z)) << 1) & SERIES_MASK;
    return result;
}

/* Mirror stages 5 and 6 of ppu_mac_lane bit for bit */
static uint64_t quotient_of(uint64_t high)
{
    struct carry_save level1_0 = compress(high << 4, high, high >> 4);
    struct carry_save level1_1 = compress(high >> 8, high >> 12, high >> 16);
    struct carry_save level2_0 = compress(level1_0.sum, level1_0.carry, level1_1.sum);
    struct carry_save level2_1 = compress(level1_1.carry, high >> 20, high >> 24);
    struct carry_save level3 = compress(level2_0.sum, level2_0.carry, level2_1.sum);
    struct carry_save level4 = compress(level3.sum, level3.carry, level2_1.carry);

    return ((level4.sum + level4.carry) & SERIES_MASK) >> 8;
}

/* Mirror stages 7 and 8 of ppu_mac_lane bit for bit */
static uint32_t fold(uint64_t high, uint64_t quotient, uint64_t low)
{
    uint64_t remainder = ((high & 31) + (quotient & 31) - ((quotient & 1) << 4)) & 31;
    uint64_t low_difference = (low - (quotient & LOW_MASK)) & ((1ULL << 28) - 1);
    uint64_t upper_difference = (remainder - (quotient >> 27)) & 63;
    uint64_t upper_borrowed = (upper_difference - 1) & 63;
    uint64_t difference_high = (low_difference >> 27) ? upper_borrowed : upper_difference;
    uint64_t difference_low = low_difference & LOW_MASK;
    int low_zero = difference_low == 0;
    int low_full = difference_low == LOW_MASK;
    int over_modulus = difference_high == 15 && !low_zero;
    int negative = (difference_high & 32) != 0;

    if (over_modulus)
        return (uint32_t)((difference_low - 1) & LOW_MASK);
    if (negative)
        return (uint32_t)((((difference_high + 15 + low_full) & 15) << 27) | ((difference_low + 1) & LOW_MASK));
    return (uint32_t)(((difference_high & 15) << 27) | difference_low);
}

int main(void)
{
    uint64_t failures = 0;
    int block;

    printf("check_reduction: every high part of 35 bits, low part at 0, 2^27-1 and around the quotient's low bits\n");
    fflush(stdout);

    /* Sweep the high part in blocks, printing progress */
    for (block = 0; block < BLOCKS; block++) {
        uint64_t first = HIGH_COUNT / BLOCKS * (uint64_t)block;
        uint64_t last = first + HIGH_COUNT / BLOCKS;
        uint64_t block_failures = 0;
        int64_t high;

#pragma omp parallel for reduction(+ : block_failures)
        for (high = (int64_t)first; high < (int64_t)last; high++) {
            uint64_t quotient = quotient_of((uint64_t)high);
            uint64_t quotient_low = quotient & LOW_MASK;
            uint64_t base = ((uint64_t)high << 27) % MODULUS;
            int64_t points[LOW_POINTS];
            int k;

            /* The stage 8 controls are constant between these points, so the two ends of each run suffice */
            points[0] = 0;
            points[1] = (int64_t)quotient_low - 2;
            points[2] = (int64_t)quotient_low - 1;
            points[3] = (int64_t)quotient_low;
            points[4] = (int64_t)quotient_low + 1;
            points[5] = (int64_t)LOW_MASK;
            for (k = 0; k < LOW_POINTS; k++) {
                uint64_t low;
                uint64_t expected;

                if (points[k] < 0 || points[k] > (int64_t)LOW_MASK)
                    continue;
                low = (uint64_t)points[k];
                expected = base + low;
                if (expected >= MODULUS)
                    expected -= MODULUS;
                block_failures += fold((uint64_t)high, quotient, low) != expected;
            }
        }
        failures += block_failures;
        if (block % 8 == 7) {
            printf("check_reduction: %d/%d blocks, %" PRIu64 " failures\n", block + 1, BLOCKS, failures);
            fflush(stdout);
        }
    }

    if (failures != 0) {
        printf("REDUCTION FAIL\n");
        return 1;
    }
    printf("REDUCTION PASS\n");
    return 0;
}
