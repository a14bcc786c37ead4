#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

namespace {

struct Net {
    std::string name;
    const uint8_t* data;
    uint32_t bytes;
    uint32_t bits;
    int lsb;
    bool vector;
    size_t first;
    std::vector<uint8_t> last;
};

struct Bit {
    uint64_t toggles = 0;
    uint64_t high = 0;
    uint64_t since = 0;
    bool value = false;
};

void flip(Bit& bit, uint64_t now) {
    if (bit.value) bit.high += now - bit.since;
    bit.value = !bit.value;
    bit.since = now;
    ++bit.toggles;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpower_bench>(context.get(), "TOP");

    std::string counts_file = context->commandArgsPlusMatch("counts=");
    if (counts_file.empty()) {
        std::fprintf(stderr, "power_activity: no +counts=FILE\n");
        return 2;
    }
    counts_file.erase(0, std::strlen("+counts="));

    const char* scope_name = "TOP.ojai_mpt_tb.dut";
    const VerilatedScope* scope = context->scopeFind(scope_name);
    if (!scope || !scope->varsp()) {
        std::fprintf(stderr, "power_activity: no public nets in %s\n", scope_name);
        return 2;
    }

    // every net of the netlist's top module, one bit each
    std::vector<Net> nets;
    size_t total_bits = 0;
    for (auto& entry : *scope->varsp()) {
        const VerilatedVar& var = entry.second;
        if (var.udims() != 0) continue;
        Net net;
        net.name = entry.first;
        if (net.name[0] == '\\') net.name = net.name.substr(1, net.name.find(' ') - 1);
        net.data = static_cast<const uint8_t*>(var.datap());
        net.bytes = var.entSize();
        net.bits = var.entBits();
        net.vector = var.pdims() != 0;
        net.lsb = net.vector ? var.packedRanges()[0].low() : 0;
        net.first = total_bits;
        total_bits += net.bits;
        nets.push_back(std::move(net));
    }
    std::vector<Bit> bits(total_bits);
    std::fprintf(stderr, "power_activity: %zu nets, %zu bits in %s\n", nets.size(), total_bits, scope_name);

    // single-bit nets are compared as bytes, the few buses byte by byte
    std::vector<const uint8_t*> scalar_data;
    std::vector<uint8_t> scalar_last;
    std::vector<size_t> scalar_bit;
    std::vector<Net*> buses;
    top->eval();
    for (auto& net : nets) {
        for (uint32_t bit = 0; bit < net.bits; ++bit)
            bits[net.first + bit].value = (net.data[bit / 8] >> (bit % 8)) & 1;
        if (net.bytes == 1 && net.bits == 1) {
            scalar_data.push_back(net.data);
            scalar_last.push_back(net.data[0]);
            scalar_bit.push_back(net.first);
        } else {
            net.last.assign(net.data, net.data + net.bytes);
            buses.push_back(&net);
        }
    }

    // each time slot once its events have settled
    uint64_t now = 0;
    while (!context->gotFinish() && top->eventsPending()) {
        context->time(top->nextTimeSlot());
        top->eval();
        now = context->time();
        for (size_t index = 0; index < scalar_data.size(); ++index) {
            uint8_t value = *scalar_data[index];
            if (value == scalar_last[index]) continue;
            scalar_last[index] = value;
            flip(bits[scalar_bit[index]], now);
        }
        for (Net* net : buses) {
            if (std::memcmp(net->last.data(), net->data, net->bytes) == 0) continue;
            for (uint32_t byte = 0; byte < net->bytes; ++byte) {
                uint8_t changed = net->last[byte] ^ net->data[byte];
                net->last[byte] = net->data[byte];
                for (; changed; changed &= changed - 1) {
                    uint32_t bit = byte * 8 + __builtin_ctz(changed);
                    if (bit < net->bits) flip(bits[net->first + bit], now);
                }
            }
        }
    }
    top->final();
    if (!context->gotFinish()) {
        std::fprintf(stderr, "power_activity: the bench ran out of events before its $finish\n");
        return 3;
    }

    // toggles and time at one, in the simulation's time unit
    FILE* out = std::fopen(counts_file.c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "power_activity: cannot write %s\n", counts_file.c_str());
        return 2;
    }
    std::fprintf(out, "timeunit %d\nduration %lu\n", context->timeprecision(), static_cast<unsigned long>(now));
    size_t rows = 0;
    for (auto& net : nets) {
        for (uint32_t bit = 0; bit < net.bits; ++bit) {
            Bit& state = bits[net.first + bit];
            if (state.value) state.high += now - state.since;
            std::string name = net.name;
            if (net.vector) name += "[" + std::to_string(net.lsb + static_cast<int>(bit)) + "]";
            std::fprintf(out, "%s %lu %lu\n", name.c_str(), static_cast<unsigned long>(state.toggles),
                         static_cast<unsigned long>(state.high));
            ++rows;
        }
    }
    std::fprintf(out, "end %zu\n", rows);
    std::fclose(out);
    return 0;
}
