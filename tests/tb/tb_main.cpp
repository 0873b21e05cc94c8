#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtb_top.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");

    double wall_limit = 3600.0;
    const char* match = context->commandArgsPlusMatch("wall_limit_s=");
    if (match && *match) wall_limit = std::atof(match + std::string("+wall_limit_s=").size());

    const auto begin = std::chrono::steady_clock::now();
    bool stalled = false;
    bool out_of_time = false;
    unsigned long steps = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (context->gotFinish()) break;
        if (!top->eventsPending()) {
            stalled = true;
            break;
        }
        context->time(top->nextTimeSlot());
        if ((++steps & 0xFFFF) == 0) {
            const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
            if (wall > wall_limit) {
                out_of_time = true;
                break;
            }
        }
    }
    top->final();

    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    const double simulated = context->time() * 1e-6;  // ps to us
    std::printf("SPEED simulated %.1f us in %.1f s of wall time, %.1f us/s\n", simulated, wall,
                wall > 0.0 ? simulated / wall : 0.0);
    if (stalled) std::printf("STALL no further events at %.3f us\n", simulated);
    if (out_of_time) std::printf("WALL LIMIT of %.0f s reached at %.3f us\n", wall_limit, simulated);
    return (stalled || out_of_time || !context->gotFinish()) ? 2 : 0;
}
