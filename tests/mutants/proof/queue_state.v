    // Proof view of the queue

    // Expose the state that the invariants read
    assign proof_state = {
        bank_dispatch[3].entry, bank_dispatch[2].entry, bank_dispatch[1].entry, bank_dispatch[0].entry,
        bank_dispatch[3].valid, bank_dispatch[2].valid, bank_dispatch[1].valid, bank_dispatch[0].valid,
        committed, packet_entry, bank_member, older, is_config, in_flight, waiting};
