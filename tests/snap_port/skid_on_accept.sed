s/if (pin_to_skid) begin/if (pin_to_skid \& accept) begin/
