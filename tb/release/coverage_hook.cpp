#include "verilated.h"
#include "verilated_cov.h"

#include <cstdio>
#include <cstdlib>
#include <string>
#include <unistd.h>

// one file per model context, so every scenario of a scenario file keeps its counts
extern "C" void release_coverage_write() {
    static const VerilatedContext* last_context = nullptr;
    static uint64_t last_time = 0;
    static int contexts = 0;
    static std::string file;

    VerilatedContext* context = Verilated::threadContextp();
    if (context != last_context || context->time() < last_time) {
        const char* dir = std::getenv("RELEASE_COVERAGE_DIR");
        if (!dir) {
            std::fprintf(stderr, "coverage hook: RELEASE_COVERAGE_DIR is not set\n");
            std::abort();
        }
        contexts++;
        file = std::string(dir) + "/tb_top." + std::to_string(getpid()) + "." + std::to_string(contexts) + ".dat";
        last_context = context;
    }
    last_time = context->time();
    context->coveragep()->write(file);
}
