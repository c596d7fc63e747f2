# polynomial in the input sample over coefficient words 0-15 of the slot
# it reads no state word other than the input, so every frame stands alone
# registers: r0 x, r1 x^2, r2 x^3, r3 x^4

        setc    offset=0 stride=1 length=16
        dp      a=coef_low  b=state acc=restart coef=read state=input write=r0:state
        dp      a=coef_high b=state acc=restart coef=inc  state=input

# powers of x through the product forward
        dp      a=reg ra=r0 b=reg rb=r0
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc
        dp      a=product b=reg rb=r0 write=r1:product
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc
        dp      a=product b=reg rb=r0 write=r2:product
        dp      a=coef_low  b=reg rb=r1 acc=add coef=read
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc
        dp      write=r3:product

# products
        loop0   40 body_end
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc
        dp      a=reg ra=r2 b=coef_low  acc=add coef=read
        dp      a=coef_high b=reg rb=r3 acc=add coef=inc
        dp      a=coef_low  b=reg rb=r1 acc=add coef=read
        dp      a=reg ra=r0 b=coef_high acc=add coef=inc
        dp      a=coef_low  b=reg rb=r3 acc=add coef=read
        dp      a=coef_high b=reg rb=r2 acc=add coef=inc
        dp      a=reg ra=r3 b=coef_low  acc=add coef=read
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc
        dp      a=coef_low  b=reg rb=r2 acc=add coef=read
        dp      a=reg ra=r1 b=coef_high acc=add coef=inc
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=coef_high b=reg rb=r3 acc=add coef=inc
        dp      a=coef_low  b=one       acc=add coef=read
body_end:
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc

# fold
        nop
        dp      acc=fold
        nop     5
        dp      write=r4:acc
        nop
        dp      rb=r4 output
        nop
        end
