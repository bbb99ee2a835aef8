/* Lane reduction sweep */

#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>

#define MODULUS 2013265921ULL
#define HIGH_COUNT (1ULL << 35)
#define LOW_MAX ((1ULL << 27) - 1)
#define BLOCKS 64

/* Mirror stages 5 to 7 of ppu_mac_lane bit for bit */
static uint32_t reduce(uint64_t high, uint64_t low)
{
    uint64_t scaled_sum = (high << 4) + high + (high >> 4) + (high >> 8) + (high >> 12) + (high >> 16) + (high >> 20) + (high >> 24);
    uint64_t quotient = (scaled_sum >> 8) & 0xffffffffULL;
    uint64_t remainder = ((high & 31) + (quotient & 31) - ((quotient & 1) << 4)) & 31;
    int64_t difference = (int64_t)((remainder << 27) | low) - (int64_t)quotient;
    int64_t candidate;

    /* Select as the RTL does, by the sign of each candidate */
    if (difference - (int64_t)MODULUS >= 0)
        candidate = difference - (int64_t)MODULUS;
    else if (difference >= 0)
        candidate = difference;
    else
        candidate = difference + (int64_t)MODULUS;
    return (uint32_t)candidate;
}

int main(void)
{
    uint64_t failures = 0;
    int block;

    printf("check_reduction: every high part of 35 bits, low part at 0 and 2^27-1\n");
    fflush(stdout);

    /* Sweep the high part in blocks, printing progress */
    for (block = 0; block < BLOCKS; block++) {
        uint64_t first = HIGH_COUNT / BLOCKS * (uint64_t)block;
        uint64_t last = first + HIGH_COUNT / BLOCKS;
        uint64_t block_failures = 0;
        int64_t high;

#pragma omp parallel for reduction(+ : block_failures)
        for (high = (int64_t)first; high < (int64_t)last; high++) {
            uint64_t product_low = ((uint64_t)high << 27);
            uint64_t product_high = product_low | LOW_MAX;
            block_failures += reduce((uint64_t)high, 0) != product_low % MODULUS;
            block_failures += reduce((uint64_t)high, LOW_MAX) != product_high % MODULUS;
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
