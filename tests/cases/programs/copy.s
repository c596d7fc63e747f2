# the input word of the pass's parity, unchanged, as the output

        dp      state=input write=r0:state
        nop
        dp      rb=r0 output
        nop
        end
