#pragma once

#include "model.hpp"

namespace atpg {

// per-thread state of the single-fault propagation
struct Scratch {
    std::vector<Word> faulty;
    std::vector<int> stamp, forced, queued, inject_stamp;
    std::vector<int> heap;
    std::vector<std::pair<int, int>> injected;
    std::vector<int> changed;  // nodes given a faulty value, in the last frame
    int serial = 0;
    explicit Scratch(const Model &model)
        : faulty(model.nodes), stamp(model.nodes, 0), forced(model.nodes, 0), queued(model.gates.size(), 0),
          inject_stamp(model.gates.size(), 0) {}
};

}  // namespace atpg
