# biquad evaluated over SLOT_FLOOR products per pass (1,100 with 4 lanes,
# 800 with 3), five in the load and 15 in each loop iteration
# coefficient words 0-7 of the slot, state words 0-7 gains, 8-11 filter state
# registers: r0 x(n), r1 x(n-1), r2 x(n-2), r3 y(n-2), r4 y(n-1), r5 y(n)

        setc    offset=0 stride=1 length=8
        sets    offset=8 stride=1 length=12

# load the input and the filter state
        dp      a=coef_low  b=state acc=restart coef=read state=input write=r0:state
        dp      a=coef_high b=state acc=restart coef=inc  state=inc   write=r1:state
        dp      a=coef_low  b=state acc=add     coef=read state=inc   write=r2:state
        dp      a=coef_high b=state acc=add     coef=inc  state=inc   write=r3:state
        dp      a=coef_low  b=state acc=add     coef=read state=read  write=r4:state

# products
        sets    offset=0 stride=1 length=8
        loop0   (SLOT_FLOOR-5)//15 body_end
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc
        dp      a=reg ra=r1 b=coef_low  acc=add coef=read
        dp      a=state b=reg rb=r2     acc=add state=inc
        dp      a=coef_high b=reg rb=r3 acc=add coef=inc
        dp      a=coef_low  b=reg rb=r4 acc=add coef=read
        dp      a=reg ra=r0 b=coef_high acc=add coef=inc
        dp      a=coef_low  b=reg rb=r1 acc=add coef=read
        dp      a=state b=reg rb=r4     acc=add state=inc
        dp      a=coef_high b=reg rb=r2 acc=add coef=inc
        dp      a=reg ra=r3 b=coef_low  acc=add coef=read
        dp      a=coef_high b=reg rb=r4 acc=add coef=inc
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=state b=one           acc=add state=inc
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc
body_end:
        dp      a=coef_low  b=reg rb=r2 acc=add coef=read

# fold and store the new state
        sets    offset=8 stride=1 length=12
        dp      acc=fold state=write rb=r0
        dp      state=write rb=r1
        dp      state=write rb=r4
        nop     3
        dp      write=r5:acc
        nop
        dp      state=write rb=r5 output
        nop
        end
