# short sum over the input, its square and state words 0-2
# coefficient words 0-3 of the slot

        setc    offset=0 stride=1 length=4
        sets    offset=0 stride=1 length=4
        dp      a=coef_low  b=state acc=restart coef=read state=input write=r0:state
        dp      a=coef_high b=state acc=restart coef=inc  state=inc
        dp      a=coef_low  b=state acc=add     coef=read state=inc
        dp      a=reg ra=r0 b=reg rb=r0 acc=add
        dp      a=coef_high b=state acc=add     coef=inc  state=inc
        dp      a=reg ra=r0 b=coef_low  acc=add coef=read
        nop
        dp      acc=fold
        nop     5
        dp      write=r1:acc
        nop
        dp      rb=r1 output
        nop
        end
